Top, 1.2 GHz grade
==================

The grade closes the top at 833 ps at SS (1.2 GHz), with the release's
uncertainty (30 ps setup, 8 ps hold) and 5% derates, and the stream and bus
budgets of ``signoff/abacus_lbm_fast.limits.toml``. This record starts from
release 1.5's routed top and follows the changes that take it there.

Slack survey of release 1.5
---------------------------

The survey times release 1.5's top (the metal-only change) flat at SS, as
sign-off does: ``build/abacus_lbm_metal/6_final.v`` and ``6_final.spef`` with
the eight tiles' ``build/collide_tile/6_final.v`` and ``6_final.spef``, read
by ``flow/abacus_lbm/flat_design.tcl``, and ``constraints/abacus_lbm_func.sdc``::

    make -f Makefile -f flow/slack_survey.mk THREADS=4 slack-survey-top

``scripts/slack_survey.tcl`` writes ``build/own_checks/slack_survey/abacus_lbm.csv``
and ``scripts/slack_histogram.py`` the table in ``abacus_lbm.txt``. The list
keeps the paths that start or end in the top's own logic or run from one tile
to another; 3,528 paths lie inside a tile (the tile's 441 register paths, eight
times) and belong to the tile's survey. A second search through each tile's
inputs finds nothing under 110 ps, so no path from outside a tile hides behind
one inside it. The endpoints outside the tiles equal a walk over all 57,691.

The worst here is +56.4 ps, from ``s_axis_tvalid`` into the input feeder.
Tile 7's site stream into the writer's entry gate, sign-off's worst at
+55.6 ps, keeps +59.6 ps here. The survey reads the router's
extraction and sign-off extracts afresh; the 4 ps and the swapped order are not
explained yet.

At 833 ps a register path loses all 110 ps. A port path loses 110 ps less the
shrink of its outside budget: 66 ps for the streams (377 to 333 ps) and 55 ps
for the bus (472 to 417 ps). The streams' budget shrink itself (44 ps) is not
the path's loss; counted at 44 ps, the feeder's stream inputs would keep
+12.4 ps instead of -9.6 ps.

Slack at 943 ps, 56 endpoints::

    Register paths: 20                      Port paths: 36
      +50 to +60      1                       +50 to +60     1
      +60 to +70      0                       +60 to +70     2
      +70 to +80      1                       +70 to +80     3
      +80 to +90      6                       +80 to +90     7
      +90 to +100     8                       +90 to +100    3
      +100 to +110    4                       +100 to +110  20

======================  ========  =========  ==========  ====  ==========
Group                   Kind      Endpoints  At 943 ps   Loss  At 833 ps
======================  ========  =========  ==========  ====  ==========
writer_entry_gate       register  1          +59.6       110   -50.4
writer_packer           register  16         +79.2       110   -30.8
writer_to_run_control   register  1          +97.7       110   -12.3
feeder_stream_inputs    port      13         +56.4       66    -9.6
run_control_to_feeder   register  2          +103.6      110   -6.4
result_bus_out          port      7          +82.2       55    +27.2
writer_ready            port      16         +101.9      66    +35.9
======================  ========  =========  ==========  ====  ==========

All 20 register paths and the 2 worst stream inputs fail at 833 ps.

The groups, with their worst paths at 943 ps:

* Writer's entry gate, 1 endpoint: tile 7's
  ``u_output_register.site_out_mark[0]`` to ``u_writer.u_entry_gate.u_icg/ENA``
  +59.6 ps. The stream leaves tile 7 at 413 ps and crosses the die through ten
  buffers (263 ps) before the writer's logic, then five more (125 ps) to the
  gate. The gate's clock arrives 121 ps before tile 7's flop clock, and the gate
  needs 48.5 ps of setup.
* Feeder's stream inputs, 13 endpoints: ``s_axis_tvalid`` to
  ``u_feeder.in_strip[14]`` +56.4 ps, ``[15]`` +62.4 ps, ``[7]`` +66.2 ps. Sixteen
  of the path's 18 cells are SLVT already; five are buffers on the wire
  (about 110 ps), and the feeder's flops take the clock 44 ps before the mean
  arrival that the budget counts from.
* Writer's packer, 16 endpoints: ``u_writer.u_packer.offset[1]`` to
  ``fine[84]`` +79.2 ps, ``fine[76]`` +83.8 ps, ``fine[74]`` +84.2 ps.
* Writer to run control, 1: ``u_writer.write_enable`` to
  ``u_run_control.busy`` +97.7 ps.
* Run control to feeder, 2: ``u_run_control.run_strips[0]`` to
  ``u_feeder.flush_row[2]`` +103.6 ps, ``[3]`` +106.2 ps.
* Result bus out, 7: tile 7's ``result_bus_out[239]`` to the port +82.2 ps,
  ``[231]`` +83.7 ps, ``[233]`` +86.6 ps.
* Writer's ready, 16: ``m_axis_tready`` to ``u_writer.row[13]`` +101.9 ps,
  ``row[6]`` +102.0 ps.

Planned fixes:

* Writer's entry gate: placement beside tile 7's east edge, or a later clock
  arrival at the gate; it needs 50 ps. Either lever alone covers it: the
  crossing's buffers take 263 ps and the gate's clock comes 121 ps early. A
  later gate clock also moves the writer's gated flops, whose paths (the
  packer's among them) must be timed again with it.
* Feeder's stream inputs: threshold and placement; they need 10 ps. The
  threshold has little left on the worst path, so placement of the feeder's
  input logic by the ``s_axis`` pins, or the feeder flops' clock arrival, carries
  most of it.
* Writer's packer (``offset`` to ``fine``, 31 ps): SLVT cells and sizing on the
  shift's select, by synthesis under the top's SLVT limit of 28%.
* Writer to run control and run control to feeder (12 and 6 ps): sizing and
  placement of the few cells, or SLVT where sizing falls short.
* Result bus out and the writer's ready: no fix needed; they keep 27 and 36 ps
  at 833 ps.

Run 1: synthesis at 833 ps, release 1.5's stages, the read stream's lead at 22 ps
---------------------------------------------------------------------------------

The first run builds the top from release 1.5's patched RTL with the grade's
constraints (``constraints/abacus_lbm_fast_*.sdc``) on the grade's tile
(``runs/collide_tile_fast.rst``, run 1), through release 1.5's stages. The one
stage of its own is the clock tree (``flow/abacus_lbm_fast/clock.tcl``), which
runs release 1.5's with the read stream's registers aimed 22 ps ahead of the
mean instead of 35 ps, so that with the stage's balance tolerance of 8 ps
their lead stays within 30 ps::

    make THREADS=8 abacus_lbm_fast-gds abacus_lbm_fast-report

The fast tile's abstract equals release 1.5's, so the floorplan stage gives
release 1.5's outline (607.392 by 110.430 um), margins, tile and macro places,
and the same mesh and feed points (``signoff/abacus_lbm_fast_power.toml``
equals ``signoff/abacus_lbm_power.toml`` in every source). Synthesis at 833 ps
met the clock by its estimate with 5 ps to spare, at 10,009 cells (release
1.5: 10,083), 54 of them SLVT.

==============  =========  ==========  ============  =============
Stage           WNS (ps)   Cells       SLVT cells    SLVT share
==============  =========  ==========  ============  =============
Synthesis       met        10,009      54            0.5%
Floorplan       +84.3      10,331      52            0.5%
Placement       +75.3      14,629      468           3.2%
Clock tree      +20.2      18,144      599           3.3%
Global route    +22.8      19,988      1,079         5.4%
Final           +27.6      74,240      3,415         4.6%
==============  =========  ==========  ============  =============

The stage figures time the top on the tile's views at SS. With the tiles, the
engine holds 13.5% SLVT after synthesis, 6.4% after placement, 5.9% after the
clock tree, 6.0% after global route and 5.2% at the end, fill and decap
included. The clock stage put the read stream's registers 21.8 ps ahead of
the mean after one delay buffer (release 1.5: 39.7 ps), and the final hold
ECO added 361 hold buffers.

The survey repeated on this layout (``make fast-slack-survey``, the same
script and groups on the grade's flat top at 833 ps, with the router's
extraction) finds 362 endpoints under 110 ps, 37 of them register paths and
none below +30 ps:

========================  =========  ==========  ==========
Group                     Kind       At 943 ps   At 833 ps
                                     (1.5)       (grade)
========================  =========  ==========  ==========
Writer's entry gate       register   +59.6       +30.0
Writer's ready            port       +101.9      +36.6
Feeder's stream inputs    port       +56.4       +46.8
Result bus out            port       +82.2       +60.5
Writer, other             register               +76.0
Writer to run control     register   +97.7       +78.7
Tile to tile (scan)       register               +81.4
Writer's packer           register   +79.2       +97.3
Run control to feeder     register   +103.6      +99.5
========================  =========  ==========  ==========

Sign-off, which extracts afresh and times the tiles by their views, puts the
entry gate at +17.4 ps and leaves it the top's worst path, ahead of
``result_bus_out[244]`` (+59.9 ps) and ``m_axis_tready`` (+70.3 ps). The
planned fixes of the feeder's stream inputs and the packer were not needed:
synthesis at 833 ps and repair closed them.

The entry gate's path is still the top's worst. Tile 7's ``site_out_mark[0]``
leaves the tile at 547 ps and crosses to the writer's enable logic through
eleven buffers, now all SLVT (237 ps against 263 ps), and the gate's clock
comes 44 ps ahead of the tile's. Its cause, the placement of the enable's
cone, is run 2's subject.

Run 2: the entry gate's cone moved beside tile 7 (rejected)
-----------------------------------------------------------

Run 1's entry path crosses the die and back. Global placement put the writer's
column count and its copy of the last kept column in the band over tiles 3 to
5, 200 um from the writer, with the enable's cone among them (``_17216_``,
``_17288_`` and ``_17289_`` at x = 408 um), so tile 7's stream ran west from
x = 590 um and back east to the gate at x = 518 um. Run 2 added a step after
global placement that moved the gate, the 78 cells of its enable's cone, the
14 writer registers that feed the cone and the 31 cells that feed only them
into the east margin at the height of tile 7's stream pins (598.16, 21.72 um),
and ran to global route in a scratch folder.

=================  ==========  ==========
Stage              Run 1       Run 2
=================  ==========  ==========
Placement          +75.3 ps    +58.8 ps
Clock tree         +20.2 ps    +21.0 ps
Global route       +22.8 ps    +10.1 ps
=================  ==========  ==========

The entry path left the worst ten, but the writer's ``write_enable`` to the
run control's ``busy`` became the worst at global route (+10.1 ps): its cone
now spreads along the band through 17 buffers, and the writer's register
clocks 54 ps after ``busy``. The packer's ``offset`` to ``fine`` paths fell to
+26.7 ps. With 12.7 ps less at global route than run 1, the move was dropped
before detailed routing, and the release keeps run 1's placement, whose
entry path meets at +17.4 ps at sign-off.

Sign-off in the release run
---------------------------

The release run of commit ``30fab8d`` (``release.rst``) built run 1's layout
again, equal by MD5, and ended ``SIGNOFF OPEN abacus_lbm-fast (not signed
off): 28 passed; open: goals``, the die-area goal alone. Setup is +17.4 ps at
SS and hold +9.8 ps at FF in both modes, port skew 21.3 ps against 41.65 ps,
clock skew 60.1 ps, the workload 368.86 mW at 830 ps (43.93 pJ per
site-update against 45.0) and the static drop 1.16%.

The bench runs at 830 ps. Its twelve runs pass in 9.9 s of wall time, and the
run of the core and handshake resets, which searches for a fabric phase in
every call, ends at 49 us of simulated time against its 100 us watchdog
(release 1.5 at 943 ps: 44 us). Gate-level simulation passes 24 of 24.
