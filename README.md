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

**Release 1.1.** The tile's whole sign-off ends `SIGNOFF PASS`. The top's ends
`SIGNOFF OPEN`: every check passes, and only the die-area goal is open, with the
top's utilization among the project's own checks, both listed in
`signoff/pending` with the bound that `doc/floorplan.rst` derives. All other own
checks pass.

## Targets and results

The figures come from the release run of commit `32a94bf`
(`runs/release.rst`): `make THREADS=8 signoff SIGNOFF_FLAGS=--record` from a
clean checkout, 13 steps passed, 0 failed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, hold at FF | setup +26.4 ps (SS), hold +9.7 ps (FF) | tile sign-off |
| Core clock, top | 943 ps at SS, hold at FF, both modes | setup +50.4 ps (SS), hold +11.1 ps (FF) | top sign-off |
| Flat timing, tile to tile | setup and hold at SS and FF | every tile pair and the whole flat design met at SS and FF | `make abacus_lbm-flat` |
| Skew through the hierarchy | at most 100 ps | 90.5 ps (SS), 52.8 ps (FF) | `make abacus_lbm-skew` |
| Clock-path transition | at most 94 ps at every clock pin | tile 50.5 ps, top 66.3 ps (SS) | `make clock-slew` |
| Cascade depth N | 6 to 8 | 8 | workload run |
| Throughput | N(128-2N)/128 = 7.0 site-updates per cycle | 6.997 | workload run |
| Cells | about 233,000 | 189,825 logic cells (tile 21,162, top 20,529) | `make check-targets` |
| Tile outline | square, 58% | 69.66 um square, 58% at the floorplan, 63.9% routed | `make check-targets` |
| Top utilization | 52% of the free area | 17.0%: **missed**, bound derived in `doc/floorplan.rst` | `make check-targets` |
| Top die area (goal) | 54,300 um2 | 67,074 um2 (607.4 x 110.4 um): **missed** | top sign-off |
| Channels between tiles | at most 10 um | 2.052 um | `make check-targets` |
| Pin offsets, east against west | zero mismatch | 0 of 417 pairs, 0 of 2,919 across 7 boundaries | `make pin-offsets` |
| Bus latency | at most 11 cycles | 8 | `make check-targets` |
| SLVT share | at most 28% of cells | 2.5% (tile 2.4%, top 4.0%) | `make check-targets` |
| Static IR drop | tile 0.4%, top 1.6% | tile 0.12%; top 0.96% (VDD), 1.02% (VSS) | both sign-off runs |
| Power | sized for 306 mW | 319.4 mW on the workload, 27 macros at 1.5 mW (estimate) | top sign-off |
| Slew | Liberty's 320 ps | met at both levels, every corner and mode | top sign-off |
| Routing, DRC, LVS | clean | clean at both levels | both sign-off runs |
| Scan | 8 chains a level, shift at 100 MHz | tile 379 to 380 flops a chain, top 3,377 to 3,386, every top chain from and to a core flop | `make scan-shift-top` |

## What is signed off and what is open

Signed off or met:

* The tile: whole sign-off `SIGNOFF PASS`, recorded in `runs/signoff.csv`,
  with its own bench (29 of 30 mutants caught, the thirtieth shown equivalent in
  `tb/README.rst`).
* At the top: every check of the whole sign-off (`SIGNOFF OPEN`, 27 passed,
  the die-area goal open): setup and hold in both modes at both corners, slew
  and capacitance at every corner, static drop, routing with no marker at the
  upright macros' pins, DRC, LVS, clocks, crossings, structure, equivalence,
  the bench with its AHB-Lite reset cases, coverage, mutants and gate-level
  runs.
* The project's own checks: flat timing and skew through the hierarchy,
  clock-path transition at every clock pin, the scan shift of every chain, the
  four-state check after reset, pin offsets, threshold mix, channels and bus
  latency.
* The hand-off views (`make handoff`), built from the release run's layouts
  and read back without a miss, 38 checks (`runs/handoff.rst`), the
  integration notes (`doc/integration.rst`) and CI (8 passed, 0 failed on a
  clean clone of commit `2e071b2` with an empty HOME; later commits change
  documents only).

Open (each with its figure and reason in `signoff/pending`):

* The top's utilization, 17.0% against 52%, and the die area, 67,074 um2
  against the goal of 54,300 um2: with the tiles in one row and the macros
  upright along the north edge the band alone leaves more free area than 52%
  allows (`doc/floorplan.rst`).
* The row-buffer macros have no layout and a typical view only, so power and
  drop figures that rest on them are estimates.

Closed in this release (`runs/abacus_lbm.rst`): the slew of about twenty long
nets (the strip's placement blockage, left in place after global placement,
made repair push the AHB-Lite decoder and the clock leaves out of the strip),
two DRC markers of V0.M1.AUX.3 (M1 wires of the router beside cell pins; the
top now routes from M2, as the tile does), and the clock-path transition of the
climb to the last tile's macros (102.0 ps, now 66.3 ps at worst).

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
