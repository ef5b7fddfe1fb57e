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

![Top of release 1.3, routed: signal wires on M4 to M7](doc/images/abacus_lbm_progress_routed.png)

**Release 1.3** adds two registers that the host driver needs: PROGRESS
(0x28), the strips of a run already written, and STATUS[4] DONE, set when a
run has ended after its last strip (`doc/interface.rst`). They are made as a
functional ECO on release 1.2's routed top: release 1.2's RTL, constraints and
stage scripts stay as they are and `make` rebuilds its databases exactly, the
RTL and bench changes are patches in `eco/progress/`, and a scripted stage adds
887 logic cells to the routed top with every start cell in place
(`runs/abacus_lbm_progress.rst`). The tile's whole sign-off ends `SIGNOFF
PASS`. The ECO top's ends `SIGNOFF OPEN`, 28 passed, with the frozen check
passing and only the die-area goal open, as release 1.2's top does. All own
checks on the ECO layout pass but the top's utilization and the comparison of
the top's timing views with release 1.2's, which differ by up to 123.5 ps
where 5 ps was asked; both stand in `signoff/pending`.

## Targets and results

The figures come from the release run of commit `d271c70`
(`runs/release.rst`): `make THREADS=8 signoff SIGNOFF_FLAGS=--record` from a
clean checkout, which rebuilt the tile, release 1.2's top and the ECO top,
24 steps passed, 0 failed. The top's figures are those of the ECO layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, hold at FF | setup +27.4 ps (SS), hold +10.8 ps (FF) | tile sign-off |
| Core clock, top | 943 ps at SS, hold at FF, both modes | setup +24.0 ps (SS), hold +10.5 ps (FF) | ECO top sign-off |
| Flat timing, tile to tile | setup and hold at SS and FF | every tile pair and the whole flat design met at SS and FF | `make progress-flat` |
| Skew through the hierarchy | at most 100 ps | 93.5 ps (SS), 53.6 ps (FF) | `make progress-skew` |
| Clock-path transition | at most 94 ps at every clock pin | tile 49.0 ps, top 68.0 ps (SS) | `make clock-slew progress-clock-slew` |
| Cascade depth N | 6 to 8 | 8 | workload run |
| Throughput | N(128-2N)/128 = 7.0 site-updates per cycle | 6.997 | workload run |
| Cells | about 233,000 | 181,994 logic cells (tile 20,273, top 19,810) | `make progress-targets` |
| Tile outline | square, 58% | 69.66 um square, 58% at the floorplan, 62.2% routed | `make check-targets` |
| Top utilization | 52% of the free area | 16.6%: **missed**, bound derived in `doc/floorplan.rst` | `make progress-targets` |
| Top die area (goal) | 54,300 um2 | 67,074 um2 (607.4 x 110.4 um): **missed** | ECO top sign-off |
| Channels between tiles | at most 10 um | 2.052 um | `make check-targets` |
| Pin offsets, east against west | zero mismatch | 0 of 417 pairs, 0 of 2,919 across 7 boundaries | `make progress-pin-offsets` |
| Bus latency | at most 11 cycles | 8 | `make check-targets` |
| SLVT share | at most 28% of cells | 2.7% (tile 2.6%, top 3.6%) | `make progress-targets` |
| Static IR drop | tile 0.4%, top 1.6% | tile 0.15%; top 0.96% (VDD), 1.02% (VSS) | both sign-off runs |
| Power | sized for 306 mW | 318.05 mW on the workload | ECO top sign-off |
| Slew | Liberty's 320 ps | met at both levels, every corner and mode | ECO top sign-off |
| Routing, DRC, LVS | clean | clean at both levels | both sign-off runs |
| Scan | 8 chains a level, shift at 100 MHz, chains within 1% | tile 379 to 380 flops a chain, top 3,379 to 3,412 (0.97%), every top chain from and to a core flop | `make progress-scan-shift` |
| ECO: start cells moved, removed | none, at most 100 | 0, 0 | ECO top sign-off (`frozen`) |
| ECO: logic cells added | at most 1,000 | 887 | ECO top sign-off (`frozen`) |
| ECO: nets rerouted | at most 5% (1,328) | 1,255 | ECO top sign-off (`frozen`) |
| ECO: tile views | release 1.2's | GDS, LEF and three Liberty views equal by checksum | `make progress-views` |
| ECO: top LEF | release 1.2's pins and outline | 1,185 pins and the outline equal | `make progress-views` |
| ECO: top Liberty arcs | within 5 ps of release 1.2's | up to 123.5 ps (SS), 79.9 ps (TT), 54.1 ps (FF): **missed** | `make progress-views` |

The skew figure spans every core clock pin across the hierarchy at SS. The
macros' clock pins come first (267.0 to 283.0 ps), since each tile's macros
are clocked about 50 ps ahead of its registers by design, then the top's
registers (285.9 to 344.7 ps, the read stream's early-tapped registers at the
front) and the tiles' registers (334.6 to 360.5 ps). The ECO's new flops join
leaf nets of the register tree that clock flops and no macro or clock gate,
eight at most a leaf, so the tree's cells stay as they are.

The workload power is 318.05 mW against release 1.2's 317.91 mW, with the
new cells and a workload window of 5,248 ns against 5,233 (the patched bench
reads PROGRESS during the run). Release 1.2's split by part is in
`runs/release.rst`; the split was not run again for release 1.3.

## What changed since release 1.2

Release 1.3 is release 1.2 with the run-progress ECO; nothing else changes
(`runs/abacus_lbm_progress.rst`, `doc/design_review.rst` E1 to E4).

| Change | Release 1.2 | Release 1.3 |
|---|---|---|
| Registers | STATUS [3:0] | STATUS [4:0] with DONE; PROGRESS at 0x28 |
| STATUS.BUSY after a normal end | falls before DONE could show | falls in the word that raises DONE |
| Top cells | 18,923 | 19,810 (887 added: 82 scan flops, 22 tap buffers, 320 gates, 463 repair buffers) |
| Top setup (SS) / hold (FF) | +25.6 / +10.5 ps | +24.0 / +10.5 ps |
| Skew (SS / FF) | 93.3 / 53.9 ps | 93.5 / 53.6 ps |
| Top scan chains | 3,377 to 3,386 flops | 3,379 to 3,412 flops |
| Workload power | 317.91 mW | 318.05 mW |

## What is signed off and what is open

Signed off or met:

* The tile: whole sign-off `SIGNOFF PASS`, recorded in `runs/signoff.csv`,
  with its own bench (29 of 30 mutants caught, the thirtieth shown equivalent in
  `tb/README.rst`). Its GDS, LEF and Liberty views are release 1.2's, equal by
  checksum.
* The ECO top: every check of the whole sign-off (`SIGNOFF OPEN`, 28 passed,
  the die-area goal open): the frozen check against release 1.2's final layout
  (ports, pins, pin order, outline, placement and clock tree, with the new
  registers as the only new clock sinks), setup and hold in both modes at both
  corners, slew and capacitance, static drop, routing, DRC, LVS, clocks,
  crossings with the new handshake, structure, equivalence with the patched
  RTL, the patched bench with the E1 to E3 runs on RTL and netlists, coverage
  and mutants. Release 1.2's top, rebuilt in the same run, ends as before
  (`SIGNOFF OPEN`, 27 passed).
* The frozen check alone on the first placed ECO database, before any timing
  work (`make progress-frozen-placed`), and the probe of the handshake on the
  patched RTL (`make progress-probe`, 12 runs).
* The project's own checks on the ECO layout: flat timing and skew through the
  hierarchy, clock-path transition, the scan shift of every chain, the
  four-state check after reset on the patched RTL and netlist, pin offsets,
  threshold mix, channels and bus latency.
* The hand-off views (`make handoff`), built from the ECO layout and read back
  (`runs/handoff.rst`), and CI: 9 passed, 0 failed on a clean clone of commit
  `2c4a994` with an empty HOME in 20.3 min, and on one of `ee34955` beside the
  release run; later commits change documents only.

Open:

* The top's timing views differ from release 1.2's by up to 123.5 ps (SS),
  79.9 ps (TT) and 54.1 ps (FF), where 5 ps was asked: the AHB inputs' setup
  and the fabric clock's minimum period grow through the new gates beside and
  ahead of the bus registers. Three placements of the change missed it
  (`runs/abacus_lbm_progress.rst`); it stands in `signoff/pending`.
* The top's utilization, 16.6% against 52%, and the die area, 67,074 um2
  against the goal of 54,300 um2 (each with its figure and reason in
  `signoff/pending`): with the tiles in one row and the macros upright along
  the north edge the band alone leaves more free area than 52% allows
  (`doc/floorplan.rst`). The ECO keeps the outline.
* The top's repair, hold and port buffers from release 1.2 (8,511 against the
  6,500 aimed at then) stay, with what limits each in
  `runs/abacus_lbm_cells.rst`.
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
| `make signoff` | every level from a clean checkout to GDS, release 1.2's top and the ECO top, the sign-off command at every level and the project's own checks |
| `make progress-gds progress-report` | the run-progress ECO on release 1.2's routed top, into `build/abacus_lbm_progress/` |
| `make progress-views progress-cells progress-probe progress-frozen-placed` | the ECO's views against release 1.2's, its cells by class, the handshake probe, and the frozen check on its first placed database |
| `make handoff handoff-check` | the hand-off views of the tile and the ECO top with their manifest, and their readback |
| `make abacus_lbm-cells collide_tile-cells` | each level's cells by class, and its hold buffers by scan step and port path |
| `make power-split` | the workload power of both sign-off runs by level and by cell class |
| `make physical-check-faults simulation-check-faults` | the own checks on bad inputs, each of which must fail |

`make ci` prints `N passed, N failed` as its last line and fails on any failed
step.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the macro's simulation model |
| `eco/` | the run-progress ECO: its RTL and bench patches and the new logic against the routed top's nets |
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
