# Abacus-LBM

Abacus-LBM is an eight-step cascaded stream-collide engine for D2Q9 lattice
Boltzmann, built as one hard macro on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V,
100 C). A strip of up to 128 sites arrives row by row on a 256-bit AXI4-Stream,
passes through a cascade of N = 8 collide tiles, each of which applies one
timestep with bounce-back walls, inlets and BGK collision, and leaves on a
second 256-bit stream. The tile `collide_tile` is hardened once and placed 8
times in a row; the top `abacus_lbm` adds the 27 row-buffer macros in one
upright row along its north edge, the input feeder, the output writer and the
AHB-Lite configuration registers.

![Top, routed: signal wires on M4 to M7](doc/images/abacus_lbm_routed.png)

**Release 1.2.** The tile's whole sign-off ends `SIGNOFF PASS`. The top's ends
`SIGNOFF OPEN`: every check passes, and only the die-area goal is open, with the
top's utilization among the project's own checks, both listed in
`signoff/pending` with the bound that `doc/floorplan.rst` derives. All other own
checks pass. Release 1.2 removes buffers that the function does not need: the
scan chains of both levels follow the clock-gate branches, and the registers
that take the read stream hang on an early tap of the top's register tree. The
RTL and the constraints are those of release 1.1.

## Targets and results

The figures come from the release run of commit `2be8081`
(`runs/release.rst`): `make THREADS=8 signoff SIGNOFF_FLAGS=--record` from a
clean checkout, in one run of 45 min, 13 steps passed, 0 failed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, hold at FF | setup +27.4 ps (SS), hold +10.8 ps (FF) | tile sign-off |
| Core clock, top | 943 ps at SS, hold at FF, both modes | setup +25.6 ps (SS), hold +10.5 ps (FF) | top sign-off |
| Flat timing, tile to tile | setup and hold at SS and FF | every tile pair and the whole flat design met at SS and FF | `make abacus_lbm-flat` |
| Skew through the hierarchy | at most 100 ps | 93.3 ps (SS), 53.9 ps (FF) | `make abacus_lbm-skew` |
| Clock-path transition | at most 94 ps at every clock pin | tile 49.0 ps, top 68.0 ps (SS) | `make clock-slew` |
| Cascade depth N | 6 to 8 | 8 | workload run |
| Throughput | N(128-2N)/128 = 7.0 site-updates per cycle | 6.997 | workload run |
| Cells | about 233,000 | 181,107 logic cells (tile 20,273, top 18,923) | `make check-targets` |
| Tile outline | square, 58% | 69.66 um square, 58% at the floorplan, 62.2% routed | `make check-targets` |
| Top utilization | 52% of the free area | 16.0%: **missed**, bound derived in `doc/floorplan.rst` | `make check-targets` |
| Top die area (goal) | 54,300 um2 | 67,074 um2 (607.4 x 110.4 um): **missed** | top sign-off |
| Channels between tiles | at most 10 um | 2.052 um | `make check-targets` |
| Pin offsets, east against west | zero mismatch | 0 of 417 pairs, 0 of 2,919 across 7 boundaries | `make pin-offsets` |
| Bus latency | at most 11 cycles | 8 | `make check-targets` |
| SLVT share | at most 28% of cells | 2.7% (tile 2.6%, top 3.4%) | `make check-targets` |
| Static IR drop | tile 0.4%, top 1.6% | tile 0.15%; top 0.96% (VDD), 1.02% (VSS) | both sign-off runs |
| Power | sized for 306 mW | 317.9 mW on the workload, split by part below | both sign-off runs, `make power-split` |
| Slew | Liberty's 320 ps | met at both levels, every corner and mode | top sign-off |
| Routing, DRC, LVS | clean | clean at both levels | both sign-off runs |
| Scan | 8 chains a level, shift at 100 MHz | tile 379 to 380 flops a chain, top 3,377 to 3,386, every top chain from and to a core flop | `make scan-shift-top` |

The skew figure spans every core clock pin across the hierarchy at SS. The
macros' clock pins come first (264.7 to 280.4 ps), since each tile's macros
are clocked about 50 ps ahead of its registers by design, then the top's
registers (285.9 to 341.8 ps, the read stream's early-tapped registers at the
front) and the tiles' registers (334.6 to 358.0 ps). The registers alone span
72.1 ps.

The power figure is the sum of its parts, from both sign-off runs through
`make power-split`:

| Part | Release 1.1 | Release 1.2 |
|---|---|---|
| 8 tiles, each at its own run's power | 8 x 13.97 = 111.80 mW | 8 x 13.82 = 110.54 mW |
| 27 macros by their Liberty at the workload's activity | 157.84 mW | 157.83 mW |
| 27 macros at the specification's 1.5 mW each (estimate) | 40.50 mW | 40.50 mW |
| the top's own cells | 9.30 mW | 9.04 mW |
| **Workload power** | **319.43 mW** | **317.91 mW** |

The logic of both levels (the tiles and the top's own cells) draws 119.59 mW
against 121.10 mW. Of the 1.51 mW saved, 1.31 mW comes from hold buffers
(4.32 to 3.01 mW over the engine) and the rest from repair and clock tree
buffers.

## What changed since release 1.1

The cell-class record (`runs/abacus_lbm_cells.rst`) and the top's record
(`runs/abacus_lbm.rst`) give the causes, the trials and the figures.

| Change | Release 1.1 | Release 1.2 |
|---|---|---|
| Scan steps between clock-gate branches, top / tile | 1,017 / 862 | 26 / 13 |
| Hold buffers on scan steps, top / tile | 1,292 / 677 | 403 / 53 |
| Hold buffers on the read stream's data (early tap, lead 28 ps at SS) | 1,028 | 691 |
| Hold buffers in each tile | 1,671 | 932 |
| Repair, hold and port buffers of the top | 10,106 | 8,511 |
| Cells of the engine (top and 8 tiles) | 189,825 | 181,107 |
| Workload power of the logic (tiles and the top's own cells) | 121.10 mW | 119.59 mW |

## What is signed off and what is open

Signed off or met:

* The tile: whole sign-off `SIGNOFF PASS`, recorded in `runs/signoff.csv`,
  with its own bench (29 of 30 mutants caught, the thirtieth shown equivalent in
  `tb/README.rst`).
* At the top: every check of the whole sign-off (`SIGNOFF OPEN`, 27
  passed, the die-area goal open): setup and hold in both modes at both
  corners, slew and capacitance at every corner, static drop, routing, DRC,
  LVS, clocks, crossings, structure, equivalence, the bench with its AHB-Lite
  reset cases, coverage, mutants and gate-level runs.
* The project's own checks: flat timing and skew through the hierarchy,
  clock-path transition at every clock pin, the scan shift of every chain, the
  four-state check after reset, pin offsets, threshold mix, channels and bus
  latency.
* The hand-off views (`make handoff`), built from the release run's layouts
  and read back without a miss (`runs/handoff.rst`), the integration notes
  (`doc/integration.rst`) and CI (8 passed, 0 failed on clean clones of commit `2be8081` and of commit `e7c93bb`, each with an empty HOME; later commits change documents only).

Open:

* The top's utilization, 16.0% against 52%, and the die area, 67,074 um2
  against the goal of 54,300 um2 (each with its figure and reason in
  `signoff/pending`): with the tiles in one row and the macros upright along
  the north edge the band alone leaves more free area than 52% allows
  (`doc/floorplan.rst`).
* The top's repair, hold and port buffers number 8,511 against the 6,500 aimed
  at for this release. The largest groups that remain (the configuration
  wires to all eight tiles, the bus into tile 0, the read stream, the doubly
  buffered outputs and the writer's macros) and what limits each are listed
  in `runs/abacus_lbm_cells.rst`, with the three further attempts that were
  run and rejected.
* The row-buffer macros have no layout and a typical view only, so power and
  drop figures that rest on them are estimates.

## Using the repository

You need the machine's EDA tools and the `signoff` command on the path; the
tools and their versions are listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `signoff` is the project's sign-off
and is required. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make collide_tile-gds collide_tile-abstract` | the tile from RTL to GDS, and its views |
| `make abacus_lbm-gds abacus_lbm-report` | the top from RTL to GDS on the tile's views, with its parasitics |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels and the project's own checks |
| `make handoff handoff-check` | the hand-off views of both levels with their manifest, and their readback |
| `make abacus_lbm-cells collide_tile-cells` | each level's cells by class, and its hold buffers by scan step and port path |
| `make power-split` | the workload power of both sign-off runs by level and by cell class |
| `make physical-check-faults simulation-check-faults` | the own checks on bad inputs, each of which must fail |

`make ci` prints `N passed, N failed` as its last line and fails on any failed
step.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the macro's simulation model |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbenches of the top and of one tile, and their lists of runs |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout flow in OpenROAD Tcl, by stage and by level, and the hand-off views |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tests/` | the model's self-test, the four-state bench and simulation models |
| `doc/` | specification, interface, floorplan, integration notes, design review, pin offsets |
| `runs/` | table of runs, the record of each run that decided something, the RTL freeze and the release |
