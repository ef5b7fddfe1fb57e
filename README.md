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

**Release 1.0, not signed off.** RELEASE_STATUS

## Targets and results

The figures come from the release run of commit `RELEASE_COMMIT`
(`runs/release.rst`): `make THREADS=8 signoff SIGNOFF_FLAGS=--record` from a
clean checkout.

RELEASE_TABLE

## What is signed off and what is open

RELEASE_LISTS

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
