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

![Top of release 1.4, routed: signal wires on M4 to M7, spare clusters marked in yellow](doc/images/abacus_lbm_routed.png)

**Release 1.4** rebuilds both levels from RTL. The run-progress registers of
release 1.3, PROGRESS (0x28) and STATUS[4] DONE, are now ordinary RTL, with the
0x28 decode behind the registered address phase like every other register's,
and both levels carry clusters of spare cells for later metal-only fixes: 16
in the tile and 21 at the top, 17 cells each, fixed by the floorplan stage
(`doc/floorplan.rst`, `doc/spare_map.rst`). Its function is release 1.3's at
every port and register. The tile's whole sign-off ends `SIGNOFF PASS`; the
top's ends `SIGNOFF OPEN` with only the die-area goal open. Release 1.4 is the
frozen base of the next change: `make` rebuilds both final databases exactly
at `THREADS=8`.

## Targets and results

The figures come from the release run of commit `10ce6e2`
(`runs/release.rst`): `make THREADS=8 signoff SIGNOFF_FLAGS=--record` from a
clean checkout, which rebuilt both levels from RTL, ran both whole sign-offs
and the project's own checks: 14 steps passed and 1 failed, the comparison of the top's AHB-Lite views with release 1.2's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, hold at FF | setup +24.6 ps (SS), hold +9.9 ps (FF) | tile sign-off |
| Core clock, top | 943 ps at SS, hold at FF, both modes | setup +55.6 ps (SS), hold +2.4 ps (FF) | top sign-off |
| Flat timing, tile to tile | setup and hold at SS and FF | every tile pair and the whole flat design met at SS and FF | `make abacus_lbm-flat` |
| Skew through the hierarchy | at most 100 ps | 86.0 ps (SS), 53.2 ps (FF) over 27,318 core clock pins | `make abacus_lbm-skew` |
| Clock-path transition | at most 94 ps at every clock pin | worst 69.2 ps (top, SS) | `make clock-slew` |
| Cascade depth N | 6 to 8 | 8 | workload run |
| Throughput | N(128-2N)/128 = 7.0 site-updates per cycle | 6.997 | workload run |
| Cells | about 233,000 | 180,805 logic cells (tile 20,193, top 19,261), spares apart | `make collide_tile-cells abacus_lbm-cells` |
| Spare cells | 1% to 2% of each level's logic cells | tile 272 (1.35%), top 357 (1.85%) | `make spare-check` |
| Spare reach | every register within 20 um (tile), 30 um (top) of a cluster of its clock | worst 12.2 um (tile), 25.6 um (top) | `make spare-check` |
| Spare state | by class, same masters and places from floorplan to final | every item passes at both levels | `make spare-check` |
| Top AHB-Lite views | setup and fabric minimum period within 10 ps of release 1.2's | -105 to +142 ps at SS, up to +101 (TT) and +78 (FF); minimum period 30.8 ps lower: **missed** | `make top-ahb-views` |
| Top repair, hold and port buffers | at most release 1.2's 8,511 | 8,337 | `make abacus_lbm-cells` |
| Rebuild | same final databases from two builds at `THREADS=8` | tile and top final DEF and database MD5 equal | two builds, `runs/release.rst` |
| Tile outline | square, 58% | 69.66 um square, 58% at the floorplan, 61.8% routed without spares (62.4% with) | `make check-targets` |
| Top utilization | 52% of the free area | 16.3% without spares (16.6% with): **missed**, bound derived in `doc/floorplan.rst` | `make check-targets` |
| Top die area (goal) | 54,300 um2 | 67,074 um2 (607.4 x 110.4 um): **missed** | top sign-off |
| Channels between tiles | at most 10 um | 2.052 um | `make check-targets` |
| Pin offsets, east against west | zero mismatch | 0 of 417 pairs, 0 of 2,919 across 7 boundaries | `make pin-offsets` |
| Bus latency | at most 11 cycles | 8 | `make check-targets` |
| SLVT share | at most 28% of cells | 2.9% (tile 2.9%, top 3.2%) | `make check-targets` |
| Static IR drop | tile 0.4%, top 1.6% | tile 0.11%; top 0.96% (VDD), 1.02% (VSS) | both sign-off runs |
| Power | within 1% of release 1.3's 318.05 mW | 317.83 mW on the workload | top sign-off |
| Slew | Liberty's 320 ps | met at both levels, every corner and mode | both sign-off runs |
| Routing, DRC, LVS | clean | clean at both levels | both sign-off runs |
| Scan | 8 chains a level, shift at 100 MHz, chains within 1%, from and to core flops | tile 383 to 384 flops a chain, top 3,424 to 3,433 (0.26%), spare flops in, every chain from and to a core flop | `make scan-shift-tile scan-shift-top` |

## What changed since release 1.3

Release 1.3 was release 1.2's routed top with the run-progress logic added as a
gate-level ECO. Release 1.4 builds the same function from RTL, with spares
(`runs/spare_cells.rst`, `doc/design_review.rst` S1 to S7 of the spare-cell
review).

| Change | Release 1.3 | Release 1.4 |
|---|---|---|
| Run-progress logic | RTL patch and gate-level ECO on release 1.2's top | RTL; 0x28 decoded in the address phase |
| Spare cells | none | tile 16 clusters (272 cells), top 21 (357 cells), fixed at the floorplan |
| Top cells without spares | 19,810 | 19,261 |
| Top repair, hold and port buffers | 8,974 (release 1.2's 8,511 and 463 ECO repairs) | 8,337 |
| Tile setup (SS) / hold (FF) | +27.4 / +10.8 ps | +24.6 / +9.9 ps |
| Top setup (SS) / hold (FF) | +24.0 / +10.5 ps | +55.6 / +2.4 ps |
| Top AHB-Lite setup against release 1.2 | up to 123.5 ps more | -105 to +142 ps (SS) |
| Skew (SS / FF) | 93.5 / 53.6 ps | 86.0 / 53.2 ps |
| Workload power | 318.05 mW | 317.83 mW |
| Top scan chains | 3,379 to 3,412 flops | 3,424 to 3,433 flops |

The top's clock flow gained three fixes on the way (`runs/spare_cells.rst`):
the read stream's tap is legalized and repeated halfway along its path, and
its lead is held under the port-skew bound on the routed wires; the balance
of the tiles against the top's registers stops where a delay buffer no longer
helps; and the timing ECO no longer swaps a clock driver for a weaker one.
The spare clock gates take their test enable from their own flops' branch,
which took 805 buffers off the top.

## What is signed off and what is open

Signed off or met:

* The tile: whole sign-off `SIGNOFF PASS`, recorded in `runs/signoff.csv`,
  with its own bench. Its views are new and must be taken again with the
  top's (`doc/integration.rst`).
* The top: every check of the whole sign-off but the die-area goal
  (`SIGNOFF OPEN`, 27 passed): setup and hold in both modes at every corner,
  clocks with the port skew (39.7 ps against 47.15 ps), slew and
  capacitance, static drop, routing, DRC, LVS, crossings with the run-progress
  handshake, structure, equivalence with synthesis and with the RTL, the
  locked bench, gate-level simulation, coverage and mutants (28 of 30 and 17 of 20 caught at the top, 29 of 30 and 20 of 20 in the tile).
* The locked probe of the handshake on the RTL (`make progress-probe`, 12 runs,
  its fault run caught) and `signoff lock` on the working tree.
* The project's own checks on the release layouts: the spare check at both
  levels, the AHB-Lite views against release 1.2's, flat timing and skew
  through the hierarchy, clock-path transition, the scan shift of every chain
  with the spare flops, the four-state check after reset on the RTL and
  netlists, pin offsets, threshold mix, channels and bus latency.
* The hand-off views (`make handoff handoff-check`) with the spare map, and
  CI: 9 passed, 0 failed on a clean clone of commit `b9e7e14` with an empty
  HOME in 14.4 min; later commits change documents only.

Open:

* The top's utilization, 16.3% without spares (16.6% with) against 52%, and the die area, 67,074 um2
  against the goal of 54,300 um2 (each with its figure and reason in
  `signoff/pending`): with the tiles in one row and the macros upright along
  the north edge the band alone leaves more free area than 52% allows
  (`doc/floorplan.rst`). Release 1.4 keeps release 1.3's outline.
* The top's AHB-Lite timing views miss the 10 ps bound against release 1.2's
  at every corner (`signoff/pending`): setup arcs move by -105 to +142 ps at
  SS, with the fabric clock's minimum period 30.8 ps lower. The fabric tree
  follows the core registers' clock, and the write-data paths run longer. No
  attempt aimed at this target was made in this release.
* The top's hold margin at FF is +2.4 ps against release 1.3's 10.5 ps. It is
  met, but the routed timing ECO could not keep its 10 ps hold margin on 362
  endpoints (`runs/spare_cells.rst`).
* Mutant survivors: five at the top (two row-buffer write enables stuck at 1, a window shift and a tile reset stuck at 1, and the run control's copy of H-1 loaded outside RUN_COPY, which holds the same value through a run) and one in the tile. The benches are locked, so no test was added
  for them (`runs/spare_cells.rst`).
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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at both levels and the project's own checks |
| `make spare-check spare-map` | the spare check of both final layouts, and the spare map `doc/spare_map.rst` |
| `make progress-probe top-ahb-views` | the handshake probe on the RTL, and the top's AHB-Lite views against release 1.2's |
| `make handoff handoff-check` | the hand-off views of both levels with their manifest and the spare map, and their readback |
| `make abacus_lbm-cells collide_tile-cells` | each level's cells by class, and its hold buffers by scan step and port path |
| `make power-split` | the workload power of both sign-off runs by level and by cell class |
| `make physical-check-faults simulation-check-faults spare-check-faults` | the own checks on bad inputs, each of which must fail |

`make ci` prints `N passed, N failed` as its last line and fails on any failed
step. Release 1.3 still builds from commit `ba71302`, release 1.2 from
`a835556` (`runs/release.rst`).

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the macro's simulation model |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbenches of the top and of one tile, the probe of the run-progress handshake, and their lists of runs |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout flow in OpenROAD Tcl, by stage and by level, and the hand-off views |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tests/` | the model's self-test, the four-state bench and simulation models |
| `doc/` | specification, interface, floorplan, integration notes, design review, pin offsets, spare map |
| `runs/` | table of runs, the record of each run that decided something, the RTL freeze and the release |
