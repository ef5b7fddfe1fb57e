# Abacus-LBM

Abacus-LBM is a cascaded stream-collide engine for D2Q9 lattice Boltzmann,
built as one hard macro on ASAP7 in three products: the eight-step engine at
1.06 GHz (943 ps at SS, 0.63 V, 100 C) and at 1.2 GHz (833 ps), and a six-step
engine at 1.06 GHz. A strip of up to 128 sites arrives row by row on a 256-bit
AXI4-Stream, passes through a cascade of N collide tiles, each of which
applies one timestep with bounce-back walls, inlets and BGK collision, and
leaves on a second 256-bit stream. The tile `collide_tile` is hardened once
and placed N times in a row; the top `abacus_lbm` adds three row-buffer macros
a tile in one upright row along its north edge, the input feeder, the output
writer and the AHB-Lite configuration registers.

![Six-tile top, routed: signal wires on M4 to M7, spare clusters marked in yellow](doc/images/abacus_lbm_n6_routed.png)

**Release 1.7** adds the six-tile engine: `abacus_lbm` at N = 6, the smallest
cascade depth that the specification accepts, with release 1.5's function,
clocks, ports and budgets at 1.06 GHz. It places six of release 1.5's tiles,
unchanged and compared by checksum, under 21 row-buffer macros in an outline
of 463.968 x 110.430 um (51,236 um2 against 67,074), and updates 5.438 sites a
cycle. Its sources are the locked RTL with release 1.5's patches and
`eco/n6/rtl.patch`, which sets `CASCADE_DEPTH`'s default to 6, so DEPTH reads
0x16. It has its own design file (`designs/abacus_lbm_n6.json`), sign-off
configuration (`signoff/abacus_lbm_n6.toml`) and build folder
(`build/abacus_lbm_n6`), and runs release 1.5's top stages through
`flow/abacus_lbm_n6.mk` with four scripts of its own: a clock trunk for six
tiles with the middle leaves matched by a detour, a scan stitch that leaves the
spares free, a routed ECO that may delay the read stream's tap, and a flat
design of six tiles (`runs/abacus_lbm_n6.rst`). Releases 1.5 and 1.6 do not
change, and `make signoff` rebuilds and signs off all three products.

**Release 1.6** adds the 1.2 GHz grade of release 1.5. It carries release
1.5's function, built again from release 1.5's patched RTL, in release 1.5's
outlines, pins, tile places, macro places and feed points, so a chip can take
either grade in the same slot. At 1.2 GHz the engine updates 8.4 billion sites
a second against 7.4 billion at 1.06 GHz. The grade has its own constraints
(`constraints/*_fast_*.sdc`), design files (`designs/*_fast.json`), sign-off
configurations (`signoff/*_fast.toml`) and build folders
(`build/collide_tile_fast`, `build/abacus_lbm_fast`), and runs the levels' own
stages through `flow/fast_grade.mk` with two stages of its own: the tile's
floorplan, which takes release 1.5's side, pins and spare places, and the top's
clock tree, which aims the read stream's registers 22 ps ahead of the mean.
Release 1.5 does not change, and `make signoff` still rebuilds it and signs it
off beside the grade (`runs/collide_tile_fast.rst`, `runs/abacus_lbm_fast.rst`).

**Release 1.5** is a metal-only change on release 1.4's routed top. A word
write to STATUS, DEPTH or PROGRESS is now accepted with OKAY and ignored, and
DEPTH[7:4] reads REVISION 1 (`doc/interface.rst`). The shipped function is
the base RTL in `rtl/`, which is release 1.4's and locked, with
`eco/metal/rtl.patch` applied; `make metal-sources` writes that copy to
`build/abacus_lbm_metal/src/`. The layout is release 1.4's, rebuilt exactly
and held to the committed digests in `eco/metal/base_digests.sha256`, with
eight pins rewired by the connection list `eco/metal/connections.txt` onto the
OAI21, an inverter and the low tie of spare cluster 17, and seven nets routed
again, with new shapes on M1 to M6 and V1 to V5 alone. No cell is added, removed, moved or resized, and the tile
is release 1.4's (`runs/abacus_lbm_metal.rst`).

![The change: its seven nets in green, the used spare cells in yellow, the rewired gates in blue](doc/images/abacus_lbm_metal_change.png)

## Targets and results

The figures come from the release run of commit `eb8c7a1` (`runs/release.rst`):
`make THREADS=8 signoff SIGNOFF_FLAGS=--record` from a clean checkout, which
rebuilt release 1.4's layouts, checked their digests, made release 1.5's
change, built the 1.2 GHz grade and the six-tile engine, ran the six whole
sign-offs and the project's own checks on all three products, in 129 min.
The summary ended `54 passed, 0 failed`, with the top utilization of every
product and release 1.5's AHB-Lite views against release 1.2 passing as
pending. Later commits change CI's step list, the tool notes and documents
only.

### Six-tile engine (release 1.7)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | the locked benches with release 1.5's patch pass on the derivative's RTL and netlist with `FIGURE cascade_depth 6`; the probe on its RTL | bench 16 of 16 (`cascade_depth` 6), gate simulation 24 of 24, probe 12 of 12 | top sign-off, `make n6-probe` |
| Sign-off | `abacus_lbm-n6` `SIGNOFF OPEN` on the die-area goal alone, or PASS | `SIGNOFF OPEN`, 28 passed, goals open on the die area alone | top sign-off |
| Tile | release 1.5's files by checksum, not rebuilt | GDS, LEF and three Liberty views named by the sign-off and the hand-off, and the tile's final DEF and database, equal | `make n6-tile-reuse`, `make n6-tile-digests` |
| Setup, SS, 943 ps | met in both modes | +68.2 ps, tile 5's site stream into the writer's entry gate | top sign-off |
| Hold, FF | met in both modes | +3.3 ps, into tile 3's first macro | top sign-off |
| Flat timing | every tile pair and the whole flat design at SS and FF | all met; whole design +18.1 ps setup (SS), +4.3 ps hold (FF) | `make n6-own-checks` |
| Clocks | six tile leaves within 5 ps at SS and FF; skew at most 100 ps; clock-path transition at most 94 ps | leaves 1.9 ps (SS) and 2.1 ps (FF); skew 99.3 ps (SS) and 58.9 ps (FF); worst transition 67.9 ps | `make n6-own-checks` |
| Throughput | at least 5.33 site-updates a cycle and 98% of 5.4375 | 5.438, 100.0% | workload run |
| Power | at most 45.0 pJ per site-update; static drop within 1.6% with 1.5 mW a macro | 42.68 pJ (246.05 mW, the tiles at their own sign-off's 13.78 mW); drop 0.96% (VDD), 1.10% (VSS) | top sign-off |
| Bus latency | at most 11 cycles, 6 expected | 6 | `make n6-own-checks` |
| Scan | 8 chains at the top through the six tiles | 8 chains of 2,658 to 2,665 top flops, each through `g_tile[0]` to `g_tile[5]` | `make n6-own-checks` |
| Threshold mix, layers, channels, cells | SLVT at most 28%; M1 to M7, supply on M8 and M9; channels at most 10 um; the top's cells under 34,000 | 2.9% (top 2.8%); M1 to M7 and M8, M9; 5 channels of 2.052 um; 9,924 synthesized | `make n6-own-checks`, top sign-off |
| Spares | share 1% to 2%, reach 30 um, every cluster free | 1.96%, 24.6 um, all 21 clusters free | `make n6-own-checks` |
| Pin offsets | tile 0's west and tile 5's east bus pins | 2,085 pairs across 5 boundaries, 0 differ | `make n6-own-checks` |
| Rebuild | final DEF, database and netlist equal by MD5 in two builds at `THREADS=8` | equal in three builds: two build folders and the release clone | `runs/release.rst` |
| Hand-off | the derivative's views with its spare map and manifest, read back, faults caught | readback 38 checks pass; the release's fault runs 14 of 14, each bad view changed; 2 of 2 of its own (wrong depth, changed tile view) | `make handoff-n6 handoff-n6-check handoff-n6-faults` |
| Die area (goal) | 42,400 um2 | 51,236 um2: **missed**, release 1.5's cause (`signoff/pending`) | top sign-off |
| Top utilization | 52% of the free area | 20.0%: **missed**, listed as `n6_top_utilization` | `make n6-own-checks` |

### 1.2 GHz grade

Both grades' layouts came out equal to release 1.6's run (commit `30fab8d`) by
MD5 of the final DEF (release 1.5's top `387df6fd`, the fast tile `5d208cc5`,
the fast top `ea59fc1e`), and every sign-off figure below was repeated.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | release 1.5's patched benches pass at 833 ps (tile) and 830 ps (top) on the RTL and both levels' netlists; the probe on the patched RTL | tile bench 9 of 9 and gate simulation 12 of 12; top bench 16 of 16 and gate simulation 24 of 24; probe 12 of 12 | both sign-offs, `make metal-probe` |
| Sign-off | `collide_tile-fast` `SIGNOFF PASS`; `abacus_lbm-fast` `SIGNOFF OPEN` on the die-area goal alone, or PASS | `collide_tile-fast` `SIGNOFF PASS`, 26 passed; `abacus_lbm-fast` `SIGNOFF OPEN`, 28 passed, goals open on the die area alone | both sign-off runs |
| Setup, SS, 833 ps | met in both modes at both levels | tile +21.8 ps, top +17.4 ps | both sign-offs |
| Hold, FF | met in both modes at both levels | tile +9.6 ps, top +9.8 ps | both sign-offs |
| Drop-in | both abstracts' outlines and pins equal to release 1.5's; tile and macro places equal; pin offsets zero | tile LEF equal byte for byte; top outline, 1,185 pins, 8 tile and 27 macro places equal; 0 offsets | `make fast-own-checks` |
| Port skew | read stream's lead at most 30 ps; sign-off port skew within 41.65 ps | lead 21.8 ps at the clock stage; port skew 21.3 ps | top clock stage, top sign-off |
| Flat timing | every tile pair and the whole flat design at SS and FF | all met; whole design +14.7 ps setup (SS), +10.2 ps hold (FF) | `make fast-own-checks` |
| Skew through the hierarchy | at most 100 ps at SS and FF | 96.2 ps (SS), 54.3 ps (FF) | `make fast-own-checks` |
| Clock-path transition | at most 83 ps at every pin of the trees | worst 67.0 ps (top, SS) | `make fast-own-checks` |
| Threshold mix | SLVT at most 28% of the engine's cells after every stage | 13.5% after synthesis, 6.4% placed, 5.9% after the tree, 6.0% routed and final (tile 6.1%, top 5.4%) | stage reports, `make fast-own-checks` |
| Energy per site-update | at most 45.0 pJ | 43.93 pJ (368.86 mW at 830 ps) | top sign-off |
| Static drop | tile 0.4%, top 1.6%, 1.70 mW per macro | tile 0.13%, top 1.16% | both sign-offs |
| Spares | share 1% to 2%, reach 20 um (tile) and 30 um (top), all free | tile 1.22%, 12.4 um; top 1.79%, 24.7 um; every cluster free | `make fast-own-checks` |
| Scan | 8 chains a tile and 8 at the top, shifting through | tile 383 to 384 flops a chain, top 3,424 to 3,433, every chain through | `make fast-own-checks` |
| Kept from release 1.5 | bus latency 8, throughput 6.997, layers, channels, cell ceilings | 8; 6.997; M1 to M6 and M1 to M7; 7 channels of 2.052 um; tile 20,162 and top 9,974 synthesized cells | both sign-offs, `make fast-own-checks` |
| Rebuild | both levels made again exactly at `THREADS=8` | final DEF, database and netlist of both levels equal by MD5 in three builds | `runs/release.rst` |
| Hand-off | GDS, LEF, Liberty, netlist, SPEF and SDC with the spare map, read back | 38 checks pass; the release's fault runs 14 of 14 | `make handoff-fast handoff-fast-check handoff-fast-faults` |
| Top die area (goal) | 54,300 um2 | 67,074 um2: **missed**, release 1.5's outline | top sign-off |
| Top utilization | 52% of the free area | 16.7%: **missed**, release 1.5's outline | `make fast-own-checks` |

### Release 1.5, 1.06 GHz

Release 1.5's layouts, rebuilt in the same run, came out equal to its own
release run (commit `bcc2ede`) and to release 1.6's, so the figures below
stand for all three runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | patched benches pass on the patched RTL and the final netlist; the probe on the patched RTL | bench 16 of 16, gate simulation 24 of 24, short runs 4 of 4, probe 12 of 12 | top sign-off, `make metal-bench-short metal-probe` |
| Sign-off | tile `SIGNOFF PASS` on release 1.4's files; `abacus_lbm-metal` open on the die-area goal alone, with frozen passing | tile `SIGNOFF PASS`; `abacus_lbm-metal` `SIGNOFF OPEN`, 29 passed, goals open on the die area alone, frozen 24 of 24 | both sign-off runs |
| Base | both levels' final DEF and database equal to `eco/metal/base_digests.sha256` | 4 of 4 equal | `make metal-base-check` |
| Cells | none added, removed, moved or resized | 0, 0, 0, 0 | frozen check |
| Wires | every wired layer held, the list's nets alone excepted; nets rerouted equal to the list's | every layer of M1 to M9 and V1 to V8 unchanged but for the 7 nets; 7 nets rerouted, the list has 7 | frozen check |
| Masks | GDS differs from release 1.4's on M1 to M7 and V1 to V6 alone | 431 shapes on M1 to M6 and V1 to V5; cells and placements equal | `make metal-masks` |
| Tile views | release 1.4's by checksum | GDS (dates cleared), LEF and three timing models equal | `make metal-views` |
| Top abstract | release 1.4's pins and outline | 1,185 pins and the outline equal | `make metal-views` |
| Top timing views | every arc and the fabric minimum period within 5 ps of release 1.4's, but the rewired inputs' setup and hold arcs, which meet their budgets | worst 1.04 ps (SS), 0.76 (TT), 0.72 (FF); period +0.22, +0.39, +0.51 ps; `ahb_write` and `ahb_addr[5:2]` shift by up to -28.0 ps, least budget slack 19.5 ps | `make metal-views`, `runs/abacus_lbm_metal_arcs.csv` |
| Core clock, top | setup and hold in both modes at every corner; hold at FF not below 0 | setup +55.6 ps (SS), hold +2.4 ps (FF), as release 1.4's +55.6 and +2.4 | top sign-off |
| Core clock, tile | 943 ps at SS, hold at FF | setup +24.6 ps (SS), hold +9.9 ps (FF) | tile sign-off |
| Flat timing, tile to tile | setup and hold at SS and FF | every tile pair and the whole flat design met at SS and FF | `make abacus_lbm-flat` |
| Skew through the hierarchy | at most 100 ps | 86.0 ps (SS), 53.2 ps (FF) | `make abacus_lbm-skew` |
| Clock-path transition | at most 94 ps | worst 69.2 ps (top, SS) | `make clock-slew` |
| Spares | used cells as listed, every other spare free with its floorplan master and place | 3 cells of cluster 17 used; 355 free (1.84%), reach 27.2 um to a free cluster | `make metal-spare-check` |
| Static IR drop | top 1.6% | 0.96% (VDD), 1.02% (VSS) | top sign-off |
| SLVT share | at most 28% | 2.9% (tile 2.9%, top 3.2%) | `make check-targets` |
| Scan | chains and their shift kept | tile 383 to 384 flops a chain, top 3,424 to 3,433, every chain through | `make scan-shift-tile scan-shift-top` |
| Bus latency | at most 11 cycles | 8 | `make check-targets` |
| Throughput | 6.997 site-updates per cycle | 6.997 | workload run |
| Power | within 1% of 317.83 mW | 317.83 mW | top sign-off |
| Rebuild | the changed top made again exactly at `THREADS=8` | final DEF, database and netlist equal by MD5 in three builds | three builds, `runs/release.rst` |
| Top utilization | 52% of the free area | 16.3% without spares: **missed**, as in release 1.4 | `make check-targets` |
| Top die area (goal) | 54,300 um2 | 67,074 um2: **missed**, as in release 1.4 | top sign-off |
| Top AHB-Lite views against release 1.2 | within 10 ps | release 1.4's misses stand: **missed** | `make top-ahb-views` |

## What the 1.2 GHz grade changes

| Item | Release 1.5 | 1.2 GHz grade |
|---|---|---|
| Core clock, SS | 943 ps | 833 ps (the top's bench runs at 830 ps) |
| Stream, bus and reset budgets | 377, 472 and 472 ps | 333, 417 and 417 ps |
| Clock-path transition limit | 94 ps | 83 ps |
| Tile netlist | 18,094 cells, 9.5% SLVT | 20,162 cells, 14.3% SLVT after synthesis |
| Tile floorplan | side from the netlist at 58% | release 1.5's side, pins and spare places; 62.1% with scan |
| Read stream's clock lead | 39.7 ps | 21.8 ps |
| Layout | release 1.4's with the metal change | built from RTL, same abstracts and places |

## What changed since release 1.4

| Change | Release 1.4 | Release 1.5 |
|---|---|---|
| Word write to STATUS, DEPTH or PROGRESS | refused, two-cycle ERROR | accepted, one wait state, OKAY, no effect |
| DEPTH[7:4] | reads 0 | REVISION, reads 1 |
| Layout | built from RTL | release 1.4's, eight pins rewired, seven nets routed again |
| Spare cluster 17 (fabric_clk) | free | OAI21, `inverter_0` and the low tie used |
| Top views | | new netlists, parasitics and timing views; abstract and tile views unchanged |

The change has its own stages (`flow/abacus_lbm_metal/`), sign-off
configuration (`signoff/abacus_lbm_metal.toml`) and checks
(`flow/abacus_lbm_metal*.mk`). The route holds every other net as special
wiring in a session of its own, since the router otherwise moves wires that
it was not asked to route.

## What is signed off and what is open

Signed off or met, the six-tile engine:

* The top: whole sign-off of `abacus_lbm-n6` `SIGNOFF OPEN`, 28 passed, with
  only the die-area goal open: setup +68.2 ps at SS and hold +3.3 ps at FF in
  both modes, port skew 34.4 ps against 47.15 ps, energy 42.68 pJ per
  site-update against 45.0, static drop 1.10%, the patched bench at depth 6
  (16 of 16, 5.438 site-updates a cycle), gate-level simulation, equivalence,
  mutants (28 of 30 and 19 of 20 caught), routing, DRC and LVS, and the
  levels check on the tile's own sign-off of the same GDS.
* The tile: release 1.5's, by checksum of every view that the sign-off and
  the hand-off name, signed off once in the same run for every top.
* The derivative's own checks (`make n6-own-checks`, 11 steps): scan shift
  through six tiles, four-state on its RTL and netlist, flat timing with every
  tile pair at SS and FF, skew and the six tiles' leaves, clock-path
  transition, threshold mix, bus latency, channels, pin offsets, spares all
  free, the placed-top floorplan at 6 tiles and 21 macros; and their fault
  runs (`make n6-check-faults`, 12 of 12).
* The derivative's hand-off with its spare map and manifest, read back, and
  the release's fault runs on it, with two of its own (38 checks; faults 14 of
  14 and 2 of 2; `make handoff-n6 handoff-n6-check handoff-n6-faults`).


* The tile: whole sign-off of `collide_tile-fast` `SIGNOFF PASS` (26 passed), with setup
  +21.8 ps at SS and hold +9.6 ps at FF at 833 ps.
* The top: whole sign-off of `abacus_lbm-fast` `SIGNOFF OPEN`, 28 passed, with only the die-area goal open: setup +17.4 ps at
  SS and hold +9.8 ps at FF in both modes, port skew 21.3 ps against 41.65 ps,
  energy 43.93 pJ per site-update against 45.0, static drop 1.16%, the patched
  bench at 830 ps (16 of 16), gate-level simulation, equivalence, mutants,
  routing, DRC and LVS.
* The grade's own checks (`make fast-own-checks`, 13 steps): both abstracts
  and all places equal to release 1.5's, scan shift through every chain,
  four-state, flat timing with every tile pair at SS and FF, skew 96.2 ps,
  clock-path transition 67.0 ps against 83, SLVT share 6.0%, bus latency,
  channels, pin offsets, spares all free; and their fault runs.
* The grade's hand-off with its spare map (`make handoff-fast
  handoff-fast-check`, 38 checks) and the release's fault runs on it (14 of
  14).
* Both fast levels rebuild exactly at `THREADS=8`.

Signed off or met, release 1.5:

* The tile: whole sign-off `SIGNOFF PASS` on release 1.4's files, whose views
  equal release 1.4's by checksum.
* The changed top: every check of the whole sign-off of `abacus_lbm-metal`
  but the die-area goal (`SIGNOFF OPEN`, 29 passed): the lock, frozen with
  every wired layer held and only the list's seven nets excepted, equivalence
  with the patched RTL's synthesis and with the patched RTL, the patched
  bench, gate-level simulation, coverage and mutants (28 of 30 and 17 of 20
  caught), setup and hold in both modes at every corner, clocks with the port
  skew (41.3 ps against 47.15 ps), slew and capacitance, static drop,
  routing, DRC and LVS.
* The base: both levels' final DEF and database equal to
  `eco/metal/base_digests.sha256`, checked in `make signoff`.
* The project's own checks on the changed top: masks against release 1.4,
  views against release 1.4 (tile by checksum, abstract, timing within 5 ps
  but for the listed arcs), the spare check with the list's used cells, the
  connection list against the spare map, flat timing and skew through the
  hierarchy, clock-path transition, the scan shift of every chain, the
  four-state check on the patched RTL and the netlists, pin offsets,
  threshold mix and bus latency, the patched bench's short runs and the probe.
* The hand-off of the tile and the changed top with the spare map
  (`make handoff handoff-check`, 38 checks in this run), and its fault runs
  (`make handoff-faults`, 14 of 14 in release 1.5's run).
* CI: 18 passed, 0 failed on a clean clone of commit `752c439` with an empty
  HOME in 16.2 min, while the release run was going, with the six-tile
  engine's lock, design and early checks and the grade's early checks; later
  commits change documents only.

Open:

* The six-tile top's die area, 51,236 um2 against 42,400, and utilization,
  20.0% against 52%, missed for release 1.5's reason: the row of six tiles
  with its channels times the stack is 47,300 um2 before either margin
  (`signoff/pending`, `doc/floorplan.rst`).
* The six-tile top's skew through the hierarchy at SS is 99.3 ps, 0.7 ps
  under the 100 ps limit. Its macros lead their tiles' registers by 60 to 63
  ps (release 1.5: 44.5), which hold into them at FF needs, since the nets
  from a tile to its macros are not padded (`runs/abacus_lbm_n6.rst`).
* `make signoff-n6` was not run alone from a clean checkout; the release run
  covers the same steps in `make signoff`.
* The top's utilization, 16.3% without spares (16.6% with) against 52%, and
  the die area, 67,074 um2 against the goal of 54,300 um2 (each with its
  figure and reason in `signoff/pending`), as in release 1.4
  (`doc/floorplan.rst`). The 1.2 GHz grade keeps the same outline, so its
  top's utilization (16.7%) and die area stay open too
  (`abacus_lbm-fast:goals:die_area_um2`).
* The grade's skew through the hierarchy at SS is 96.2 ps, 3.8 ps under the
  100 ps limit, against 86.0 ps in release 1.5.
* The grade's top worst path is still the writer's entry gate (+17.4 ps at
  SS), closed by the repair's SLVT buffers on the crossing wire. A fix at its
  cause, a placement of the gate's cone beside tile 7, was tried
  and lost 12.7 ps at global route on another cross-die path, so it was
  dropped (`runs/abacus_lbm_fast.rst`, run 2).
* The top's AHB-Lite timing views against release 1.2's, missed by release
  1.4 at every corner (`signoff/pending`). The rows stand as they were: a
  metal-only change on a frozen base cannot move them.
* The top's hold margin at FF is +2.4 ps, as in release 1.4. It is met.
* Mutant survivors: release 1.4's five at the top (two row-buffer write
  enables stuck at 1, a window shift and a tile reset stuck at 1, and the run
  control's copy of H-1 loaded outside RUN_COPY) were each run beside the RTL
  with the patched bench and in random runs, and no output differed. The
  patched bench's README argues each equivalent at the ports, so no test was
  added; the argument is not a proof, and they stay listed. The tile's one
  survivor stays listed, since the tile's bench is locked. The 1.2 GHz
  grade's sign-offs leave the same survivors at both levels.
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
| `make signoff` | release 1.4's layouts from a clean checkout, their digests, the metal-only change, the sign-off command on the tile and the changed top, and the project's own checks; then the same for the 1.2 GHz grade and the six-tile engine |
| `make signoff-n6` | the six-tile engine alone: release 1.4's tile, its digests and sign-off, then the six-tile top, its sign-off and own checks |
| `make abacus_lbm_n6-gds abacus_lbm_n6-report` | the six-tile top from RTL to GDS; every stage target of the top has an `_n6` twin |
| `make n6-own-checks n6-check-faults n6-probe` | the six-tile engine's own checks, their fault runs and the probe on its RTL |
| `make handoff-n6 handoff-n6-check handoff-n6-faults n6-tile-reuse` | its hand-off views in `build/handoff_n6/`, readback, fault runs and the tile's checksums; `make handoff` builds all three products' |
| `make signoff-fast` | the 1.2 GHz grade alone: both levels, their whole sign-offs and the grade's own checks |
| `make collide_tile_fast-gds abacus_lbm_fast-gds` | the 1.2 GHz grade's levels from RTL to GDS; every stage target of the levels has a `_fast` twin |
| `make fast-own-checks fast-abstract-fault` | the grade's own checks, with the comparison of its outlines and pins with release 1.5's, and that comparison on a moved pin |
| `make slack-survey fast-slack-survey` | every path under 110 ps by cause, on release 1.5's layouts at 943 ps and on the grade's at 833 ps |
| `make handoff-fast handoff-fast-check handoff-fast-faults` | the grade's hand-off views in `build/handoff_fast/`, their readback and fault runs; `make handoff` builds both grades' |
| `make metal-sources metal-synth` | the patched RTL and benches under `build/abacus_lbm_metal/src/`, and their synthesis |
| `make metal-gds metal-report` | the change on the rebuilt base: rewiring, route of the changed nets, final database, GDS and parasitics |
| `make metal-base-check metal-frozen-fault` | the base against its digests, and the frozen check on a copy with one more net routed again |
| `make metal-masks metal-views metal-spare-check metal-list-check` | the GDS, views and spares of the change against release 1.4, and the connection list against the spare map |
| `make metal-bench-short metal-probe` | the patched bench's short runs and the handshake probe on the patched RTL |
| `make metal-masks-fault metal-views-faults metal-spare-check-fault metal-list-check-fault metal-base-check-fault` | the change's checks on bad inputs, each of which must fail |
| `make spare-check` | the spare check of release 1.4's final layouts; `make metal-spare-map` writes `doc/spare_map.rst` from the changed top |
| `make progress-probe top-ahb-views` | the handshake probe on the RTL, and the top's AHB-Lite views against release 1.2's |
| `make handoff handoff-check` | the hand-off views of the tile and the changed top with their manifest and the spare map, and their readback |
| `make abacus_lbm-cells collide_tile-cells` | each level's cells by class, and its hold buffers by scan step and port path |
| `make power-split` | the workload power of both sign-off runs by level and by cell class |
| `make physical-check-faults simulation-check-faults spare-check-faults` | the own checks on bad inputs, each of which must fail |

`make ci` prints `N passed, N failed` as its last line and fails on any failed
step. Release 1.4 is locked and rebuilt by `make signoff` on the way; release 1.3 still builds from commit `ba71302`, release 1.2 from
`a835556` (`runs/release.rst`).

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.4, one module per file; `rtl/macro/` holds the macro's simulation model |
| `eco/metal/` | release 1.5's RTL and bench patches, connection list and the base's digests |
| `eco/n6/` | the six-tile engine's patch of the cascade depth |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbenches of the top and of one tile, the probe of the run-progress handshake, and their lists of runs |
| `constraints/` | SDC for each level and mode, of both grades |
| `designs/` | design files of the tile, the 1.2 GHz grade's levels and the six-tile engine |
| `flow/` | layout flow in OpenROAD Tcl, by stage and by level, and the hand-off views |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tests/` | the model's self-test, the four-state bench and simulation models |
| `doc/` | specification, interface, floorplan, integration notes, design review, pin offsets, spare map |
| `runs/` | table of runs, the record of each run that decided something, the RTL freeze and the release |
