Top, six-tile derivative
========================

The derivative builds ``abacus_lbm`` at a cascade depth of 6 on release 1.5's
tile, with release 1.5's function, constraints and budgets at 943 ps. Its
sources are the locked RTL with release 1.5's patches and ``eco/n6/rtl.patch``,
which changes only the default of ``CASCADE_DEPTH``. The tile is release 1.4's
layout as rebuilt by ``make signoff`` and checked against
``eco/metal/base_digests.sha256``; it is read as views and never built again.
Every run below was made at ``THREADS=8`` in ``build/abacus_lbm_n6``.

Function before layout
----------------------

The sign-off bench ran alone on the derivative's sources before any layout::

    signoff run signoff/abacus_lbm_n6.toml -j 4 --only bench --out <folder>
    PASS  bench        16 of 16 items passed, 107 s
    figures: bench_cascade_depth=6 bench_site_updates_per_cycle=5.438 bench_cycles=5215

5.438 site-updates a cycle is 100.0% of 6 x 116 / 128 = 5.4375. ``make
n6-probe`` ran the twelve bench runs under the run-progress probe, 12 of 12,
with ``FIGURE cascade_depth 6``.

Stages that differ from release 1.5's
-------------------------------------

Synthesis, floorplan, global route, detailed route and the final stages are
release 1.5's locked scripts. The floorplan took every size from the tile's
abstract and the netlist and gave the planned outline, 463.968 x 110.430 um,
with release 1.5's margins (17.280 and 18.468 um), strip and band. Four stages
have a script of the derivative's own, each of which runs the locked script
with a change made to its text, and stops if the text to change is not found
exactly once.

==========================================  ============================================================
Script                                      Change
==========================================  ============================================================
``flow/abacus_lbm_n6/clock.tcl``            six-tile trunk, the macros' climbs on branches of their
                                            own, the macros scheduled by wire, the read stream's tap
                                            on the port's net placed at the port
``flow/abacus_lbm_n6/place.tcl``            the scan stitch takes no spare flop for a gated one, and
                                            moves a lockup latch off a spare gate's output
``flow/abacus_lbm_n6/eco.tcl``              the read stream's tap and its input net free of
                                            dont_touch while the ECO delays the tap
``flow/abacus_lbm_n6/flat_design.tcl``      six tiles instead of eight
==========================================  ============================================================

Clock runs
----------

**Run 1.** The trunk's root stands at the channel between tiles 2 and 3, a
branch buffer over tile 1 and over tile 4 drives the leaves of its three
tiles, and the middle leaf's buffer stands off its pin along the strip, so
that its wire runs out and back. The stage moves it until the middle tile's
clock pin sees the mean of the outer two at SS. The macros' climbs still hung
on the tiles' branches, as in release 1.5::

    clock leaves matched at SS: 180.0 180.1 180.1 182.3 184.9 186.7 ps, spread 6.7 ps
    clock leaves matched at FF: 91.3 90.0 91.3 91.9 92.6 95.5 ps, spread 5.5 ps

The east branch carried four climbs (the writer's with tile 5's), which made it
4 ps later than the west and tile 5's leaf 4.4 ps later than tile 3's. The
stage then stopped in the read stream's tap, which climbs the register tree
towards the port. With six tiles the tree is shallower, its root gave a lead
of only 8.1 ps, and the climb reached the port's own net, which no cell
drives.

**Run 2.** The climbs moved to a branch of their own on each side, beside the
tiles' branch, and a tap on the port's net stood midway to the gates. The
leaves then agreed within 1.1 ps at SS and 1.4 ps at FF, but the macros came
only 36 to 51 ps ahead of their tiles' registers (the writer's 26 ps), since
the schedule can delay the macros and never advance them.

**Run 3.** The macros' branches moved to the root. After global routing, setup
was +15.3 ps and hold -3.0 ps at FF, and the first delay buffer ahead of the
read stream's tap saw 102.6 ps of transition at SS against 94 ps::

    g_tile[2].u_tile/rowbuf_write_data[25] -> g_tile[2].g_buffer[0].u_buffer.u_macro/wdata_in[25]   -3.0 (VIOLATED)
    clock_early_delay7570/A                94.0  102.6   -8.6 (VIOLATED)

Release 1.5's schedule adds delay buffers of about 22 ps, so it leaves a group
anywhere from 36 to 58 ps ahead; here it left tiles 0 and 2's macros 41 ps
ahead. The tap's buffer hung on the port's net, which the port's own driver
carried for 70 um.

**Run 4.** The tap on the port's net stands at the port, and the macros are
scheduled by moving each group's climb driver along the strip. The first
search overshot (tile 1's macros 5.4 ps ahead) and was replaced by regula falsi
between the last places short of and past the target.

**Run 5.** With the macros 48.6 to 50.7 ps ahead, global routing gave +0.4 ps
setup and -2.8 ps hold at FF, into tiles 1 and 4's macros. The routed ECO then
stopped on the tap's dont_touch (RSZ-3017): the routed lead was 42.4 ps against
the ECO's 40 ps limit, which release 1.5's 39.7 ps never reached. The
derivative's ECO frees the tap and its input net while it adds the delay, and
holds them again.

**Run 6.** The macros' target rose to 55 ps. The final report gave +23.8 ps
setup at SS and +2.2 ps hold at FF, and the first whole sign-off failed on
hold by 0.45 ps, on the same pin::

    fail hold/func/FF: -0.00045 ns (at least 0), g_tile[1].u_tile/rowbuf_write_data[25]
        to g_tile[1].g_buffer[0].u_buffer.u_macro/wdata_in[25]; 1 of 10788 endpoints miss

The nets from a tile's pins to its macros are under dont_touch, so hold repair
never pads them (708 hold buffers elsewhere, that pin unchanged), and a buffer
inserted by script stops on the same dont_touch. That sign-off also had no
tile sign-off to read (levels) and no recorded row yet (record). The
derivative's own checks found the two lockup latches of chain 3 on spare
clusters 4 and 19's gated clocks: the stitch had taken a spare flop for a flop
behind a clock gate, and the fabric segment ended on a spare flop.

**Run 7, kept.** The macros move until they lead by 57 ps at SS or the least
hold slack into them, over the nets that repair may not pad, comes down to
6 ps, whichever comes first. The stitch treats spare flops as ungated. The
layout was built twice, in ``build/abacus_lbm_n6`` and a second folder, with
equal final DEF, database and netlist by MD5::

    clock leaves repaired at SS: 216.0 216.0 216.0 215.2 215.0 214.7 ps, spread 1.3 ps
    clock leaves repaired at FF: 109.9 109.0 109.9 109.4 108.2 108.9 ps, spread 1.7 ps
    clock: tile 1, branch 1 macros 62.5 ps ahead of its registers, least hold 5.9 ps, climb moved 22.5 um
    scan stitch: fabric segment in chain 3 after core flop 44 (behind a clock gate), 40.8 um of added wire
    stage 6_final func_SS: setup 71.4 ps, hold 29.2 ps
    stage 6_final func_FF: setup 253.8 ps, hold 5.2 ps

In this run the read stream's tap hangs on the register tree (30.8 ps ahead at
the tap, 27.4 ps after repair, 24.5 ps routed), so neither the tap on the
port's net nor the ECO's delay of the tap ran. Both stay in the scripts for a
placement that needs them.

======================  ==========  ==========  ==========  ==========
Figure                  Run 3       Run 5       Run 6       Run 7
======================  ==========  ==========  ==========  ==========
Macros ahead (SS)       41 to 61    49 to 51    55 to 56    60 to 63
Setup, global route     +15.3       +0.4        +13.0       +51.4
Hold at FF, final flow  not run     -2.1        +2.2        +5.2
Setup at SS, final      not run     +21.7       +23.8       +71.4
Clock spread at tree    108.4       82.7        not read    90.0
======================  ==========  ==========  ==========  ==========

Sign-off
--------

With the tile's own sign-off beside it, the kept layout's first recorded
sign-off, and the release run's on the same files (``release.rst``), gave::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        5 of 6 items passed
            fail die_area_um2: 51236 (at most 42400) [open: ...]
    figures: setup_slack_ns=0.068178 hold_slack_ns=0.003278 power_mw=246.05 energy_pj_per_site_update=42.685
    SIGNOFF OPEN abacus_lbm-n6 (not signed off): 28 passed; open: goals

The worst setup path is tile 5's site stream into the writer's entry gate,
release 1.5's worst, and the worst hold is tile 3's first macro's write data.
The workload power counts each tile at its own sign-off's 13.78 mW: the first
sign-off, without a tile sign-off beside it, gave 163.67 mW, the top's cells
and macros alone.

Open and weak
-------------

- Skew through the hierarchy is 99.3 ps at SS, 0.7 ps under the limit. It is
  the macros' lead (60 to 63 ps) plus the tiles' own spread, and the lead is
  what hold into the macros at FF needs with these branches. A schedule by
  cells instead of wire, whose delay shrinks at FF as the tiles' does, was not
  tried.
- The die area (51,236 um2 against 42,400) and utilization (20.0% against
  52%) are missed for release 1.5's reason and listed in ``signoff/pending``.
- The tap on the port's net and the ECO's delay of the read stream's tap are
  in the scripts but did not run on the kept layout.
- Mutant survivors at the top are three of release 1.5's five: a row-buffer
  write enable stuck at 1, the run control's copy outside RUN_COPY and a
  tile's reset stuck at 1.
- ``make signoff-n6`` was not run alone from a clean checkout; ``make
  signoff`` ran the same steps with the tile's sign-off made once.
