# Abacus-LBM

Abacus-LBM is an eight-step cascaded stream-collide engine for D2Q9 lattice
Boltzmann, built as one hard macro on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V,
100 C). A strip of up to 128 sites arrives row by row on a 256-bit AXI4-Stream,
passes through a cascade of N = 8 collide tiles, each of which applies one
timestep with bounce-back walls, inlets and BGK collision, and leaves on a
second 256-bit stream. The tile `collide_tile` is hardened once and placed 8
times in a row; the top `abacus_lbm` adds the 27 row-buffer macros, the input
feeder, the output writer and the AHB-Lite configuration registers.

![Top, routed: signal wires on M4 to M7](doc/images/abacus_lbm_routed.png)

**Status: not signed off.** The tile's whole sign-off run ends `SIGNOFF PASS`.
The top's whole run ends `SIGNOFF OPEN`, with routing, DRC, static IR drop and
one setup path open; every miss stands in `signoff/pending`. The figures below come from
commit `98ccb0c` (the layout and sign-off inputs are unchanged since) and the runs named in the table.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, hold at FF | setup +32.3 ps (SS), hold +10.2 ps (FF) | tile sign-off |
| Core clock, top | 943 ps at SS, hold at FF | setup -10.2 ps (SS) on one scan-input path, core_clk +44.1 ps, fabric_clk +50.8 ps; hold +5.4 ps or more at FF: **open** | top sign-off |
| Flat timing, tile to tile | setup and hold at SS and FF | every pair met; worst setup +484.0 ps (SS), worst hold +35.2 ps (FF) | `make abacus_lbm-flat` |
| Skew through the hierarchy | at most 100 ps | 82.8 ps (SS), 66.6 ps (FF) | `make abacus_lbm-skew` |
| Cascade depth N | 6 to 8 | 8 | workload run, `FIGURE cascade_depth 8` |
| Throughput | N(128-2N)/128 = 7.0 site-updates per cycle | 6.997 | workload run |
| Cells | about 233,000 | 190,397 logic cells (tile 20,964, top 22,685) | `make check-targets` |
| Tile outline | square, 58% | 69.66 um square, 58% at the floorplan, 63.6% routed | tile sign-off |
| Top utilization | 52% of the free area | 35.3% on the final layout: **missed** | `make check-targets` |
| Channels between tiles | at most 10 um | 2.052 um | `make check-targets` |
| Pin offsets, east against west | zero mismatch | 0 of 417 pairs, 0 of 2,919 across 7 boundaries | `make pin-offsets` |
| Bus latency | at most 11 cycles | 8 | `make check-targets` |
| SLVT share | at most 28% of cells | 3.0% | `make check-targets` |
| Static IR drop | tile 0.4%, top 1.6% | tile 0.12%; top within 1.6% on VDD, 1.83% on VSS: **missed** | both sign-off runs |
| Power | estimate 221 mW | 306 mW on the workload, 27 macros at 1.5 mW | top sign-off |
| Routing and DRC | clean | tile clean; top: markers at the 5,625 row-buffer pin stubs: **open** | top sign-off |

The RTL is frozen at commit `8bf2cc7` (`runs/README.rst`).

## What is closed and what is open

Closed:

* Specification, interface, reference model and design review, with the
  layout findings L1 to L4 (`doc/`).
* The whole RTL at full size, frozen, with a self-checking testbench of ten
  runs that catches 27 of 30 mutants of the tile, and 90% or more of lines and
  branches covered.
* The tile routed to GDS with its LEF and a Liberty view for each corner,
  written one corner a session. Its whole sign-off run passes and is recorded
  in `runs/signoff.csv`.
* The top routed to GDS with its 8 tiles and 27 macros, with its scan chains,
  clock trunk, macro clock branches, supply mesh and timing ECO. It meets
  hold in both modes at every corner, and setup everywhere but one scan-input
  path.
* The project's own checks in `make signoff`: flat timing and skew through the
  hierarchy, the scan shift of every chain, the four-state check after reset,
  pin offsets, threshold mix, utilization, channels and bus latency, each seen
  to fail on a bad input (`runs/physical_checks.rst`,
  `runs/simulation_checks.rst`).
* CI: function checks and mutants, coverage, the tile's flow through detailed
  placement with its checks, equivalence of that netlist with the RTL, and
  early sign-off runs of both levels.

Open (each with its figure in `signoff/pending`):

* The row-buffer macros stand R90, and their M4 pins, drawn to be entered
  along M4, can then only be reached by a wrong-way M4 stub. The stubs leave
  markers in routing and in DRC (design review L1).
* The top's static drop on VSS, 1.83% against 1.6%, at the writer's macros
  (design review L4). The first run had 5.5%.
* Setup from `scan_in[7]` into the first flop of its chain, 10.2 ps short at
  SS under the crossing's maximum delay, and 5.9 ps short in the flat design.
* The top's utilization, 35.3% against 52% of the free area.
* Clock-path slew is measured but not judged: no SDC sets a limit.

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
| `make physical-check-faults simulation-check-faults` | the own checks on bad inputs, each of which must fail |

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
| `tests/` | the model's self-test, the four-state bench and simulation models |
| `doc/` | specification, interface, floorplan, design review, pin offsets |
| `runs/` | table of runs, the record of each run that decided something, and the RTL freeze |
