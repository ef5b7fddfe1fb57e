# Abacus-LBM

Abacus-LBM is an eight-step cascaded stream-collide engine for D2Q9 lattice
Boltzmann, built as one hard macro on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V,
100 C). A strip of up to 128 sites arrives row by row on a 256-bit AXI4-Stream,
passes through a cascade of N = 8 collide tiles, each of which applies one
timestep with bounce-back walls, inlets and BGK collision, and leaves on a
second 256-bit stream. The tile `collide_tile` is hardened once and placed 8
times in a row; the top `abacus_lbm` adds the 27 row-buffer macros, the input
feeder, the output writer and the AHB-Lite configuration registers.

![Top, placed](doc/images/abacus_lbm_placed.png)

**Status: not signed off.** The figures below come from commit `FIGURES_COMMIT`
and the runs named in the table.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 943 ps at SS, hold at FF | tile: setup +32.3 ps SS, hold +10.2 ps FF | tile sign-off (`runs/collide_tile.rst`) |
| Cascade depth N | 6 to 8 | 8 | workload run, `FIGURE cascade_depth 8` |
| Throughput | N(128-2N)/128 = 7.0 site-updates per cycle, at least 98% | 6.997 (99.96%) | workload run |
| Cells | about 233,000 (tile 27,000, top 17,000) | tile 20,964 placed, top's own logic 9,424 synthesized | `runs/README.rst` |
| Tile utilization | 58%, square | 58.0% at floorplan, 64.0% routed, 69.66 um square | tile sign-off |
| Top utilization | 52% of the free area | 27.8% | `runs/abacus_lbm.rst` |
| Channels between tiles | at most 10 um | 2.05 um | top floorplan |
| Static IR drop | tile 0.4%, top 1.6% | tile 0.12% | tile sign-off |
| SLVT share | at most 28% of cells | tile 2.9% | tile sign-off |
| Bus latency | at most 11 cycles | 8 (one register a tile) | by construction, `rtl/collide_tile.sv` |

## What is closed and what is open

Closed:

* Specification, interface, reference model and design review (`doc/`).
* The whole RTL at full size, with a self-checking testbench of ten runs that
  passes in both simulators, line and branch coverage above 90%.
* The tile routed to GDS with its views. Its whole sign-off run ends OPEN with
  the misses listed in `signoff/pending`.
* The top floorplanned and placed at 943 ps with positive slack.
* CI: function checks, the tile's flow through detailed placement with its
  own checks, equivalence of that netlist with the RTL, and early sign-off runs
  of both levels.

Open (each with its figure in `signoff/pending`):

* The top's clock tree, routing, GDS and whole sign-off run.
* The top's utilization, 27.8% against 52% of the free area.
* Flat timing across the hierarchy, skew through the hierarchy, the scan shift
  simulation and the four-state check after reset.

## Using the repository

You need the machine's EDA tools and the `signoff` command on the path; the
tools and their versions are listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make collide_tile-gds` | the tile from RTL to GDS |
| `make collide_tile-abstract` | the tile's LEF and Liberty for each corner |
| `make abacus_lbm-place` | the top through placement on the tile's views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |

`make ci` prints `N passed, N failed` as its last line and fails on any failed
step.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the macro's simulation model |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and its list of runs |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout flow in OpenROAD Tcl, by stage and by level |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | table of runs and a record of each run that decided something |
