Hand-off views of the last full build
=====================================

This record covers the first run of ``make handoff``, ``make handoff-check``
and ``make handoff-faults`` (``flow/handoff.mk``). They ran on a copy of the
last full build, whose final databases were written at 03:08:50 UTC (tile) and
07:07:45 UTC (top), from the inputs of commit ``98ccb0c``. The manifest gives
their checksums. The checkout was at ``afd7e6b`` with other work in progress,
so the manifest marks it dirty.

Inputs and commands
-------------------

The constraints had changed since those layouts. The tile's gained a
clock-path transition limit in ``65d9e2e``, and the top's the same limit and
``fabric_rst_n`` as a bus input in ``25f02cb``. The run therefore named copies
of the constraints of ``faeb52e``, which match the layouts, and marked every
final file as old, so that make rebuilt no stage::

    make BUILD=<copy> THREADS=3 HANDOFF_RUN="last full build (prev)" \
        -o <level>/6_final.{odb,def,v,gds,spef} -o abacus_lbm/2_floorplan.odb \
        -o collide_tile/abstract/collide_tile{.lef,_ss.lib,_tt.lib,_ff.lib} \
        collide_tile_SDC=... collide_tile_SHIFT_SDC=... abacus_lbm_SDC=... abacus_lbm_SHIFT_SDC=... \
        handoff handoff-check handoff-faults

``make -n`` showed no stage before the run, and the log of ``make handoff``
holds only the eight hand-off sessions, the copies and the manifest. The three
targets took 45 s, 66 s and 88 s.

Views
-----

``make handoff`` wrote 21 views, and the manifest checked each for its format
and listed it with its size and SHA-256.

==========================  ==========  ===============================  ==========
Tile                        Bytes       Top                              Bytes
==========================  ==========  ===============================  ==========
``collide_tile.gds``        27,778,558  ``abacus_lbm.gds``               69,054,516
``collide_tile.lef``        222,395     ``abacus_lbm.lef``               205,618
``collide_tile_ss.lib``     3,373,197   ``abacus_lbm_ss.lib``            3,283,124
``collide_tile_tt.lib``     3,478,684   ``abacus_lbm_tt.lib``            3,222,035
``collide_tile_ff.lib``     3,471,281   ``abacus_lbm_ff.lib``            3,053,538
``collide_tile.v``          3,188,206   ``abacus_lbm.v``                 3,989,237
``collide_tile_pg.v``       4,256,560   ``abacus_lbm_pg.v``              5,362,679
``collide_tile.spef``       19,671,179  ``abacus_lbm.spef``              42,860,343
``collide_tile_func.sdc``   3,835       ``abacus_lbm_func.sdc``          4,429
``collide_tile_shift.sdc``  2,347       ``abacus_lbm_shift.sdc``         2,104
                                        ``abacus_lbm_feed_points.toml``  15,911
==========================  ==========  ===============================  ==========

Each timing view came from a session of its own on the final database and its
SPEF, with the functional constraints less ``set_driving_cell``. The same
session measured the mean clock arrival at the registers, from which the port
budgets count, and every port's slack on the layout with the driving cells
restored. The model's tree is the clock tree delay that the model declares at
its clock pin, at the smallest input transition. The port slacks leave out the
clock ports.

=====  ======  ==========  ============  =================  ==========  =========
Level  Corner  Clock       Mean arrival  Model's tree       Port setup  Port hold
=====  ======  ==========  ============  =================  ==========  =========
tile   SS      core_clk    138.5 ps      123.0 to 158.3 ps  112.3 ps    12.5 ps
tile   FF      core_clk    84.2 ps       71.0 to 99.1 ps    181.7 ps    11.8 ps
top    SS      core_clk    348.0 ps      285.7 to 376.0 ps  -3.0 ps     35.8 ps
top    SS      fabric_clk  371.9 ps      360.3 to 382.5 ps
top    FF      core_clk    214.9 ps      172.7 to 241.9 ps  96.3 ps     13.3 ps
top    FF      fabric_clk  214.4 ps      207.3 to 221.1 ps
=====  ======  ==========  ============  =================  ==========  =========

The top's worst port setup is ``scan_in[7]``, the scan-input path into a fabric
flop that ``signoff/pending`` lists. These sessions time the top alone on the
tile's abstract and read the constraints once, after the parasitics, so their
figures differ from the sign-off's by a few picoseconds.

The tile's views were written again from its final database rather than copied
from ``build/collide_tile/abstract/``, so that both levels come from one
script. The new LEF is identical to the abstract that the top was built on,
apart from its first line. The Liberty views differ in table breakpoints, and
the first entry of each of their 5,028 tables agrees within 0.25 ps at SS and
0.13 ps at FF.

Readback
--------

``make handoff-check`` read every view with a tool other than the one that
wrote it: the GDS in KLayout, and the rest in OpenROAD.

===========================  ==========================================================  =======
Reading                      Result                                                      Verdict
===========================  ==========================================================  =======
Tile GDS                     one top cell, inside the 69.660 um outline                  pass
Top GDS                      8 ``collide_tile`` and 27 ``fakeregfile_128x64``, the       miss
                             tile's hierarchy equal to ``collide_tile.gds``, shapes
                             9 nm below and 23 nm above the outline
Netlists and SPEF            both link, every driver with a load has parasitics          pass
                             (14 in the tile and 403 in the top drive nothing)
Supply netlists              every instance on VDD and VSS (39,272 and 51,545)           pass
Tile abstract                1,345 pins against the netlist's 1,345 port bits (west      pass
                             417, east 417, north 432, south 79), bus pins at equal
                             heights, identical to the abstract the top was built on
Top abstract                 1,183 pins against 1,183 port bits (west 265, east 265,     miss
                             south 653), bus pins at equal heights, 203 supply pins
                             and obstructions past the outline
Top timing, SS and FF        1,183 model pins against 1,183 port bits, every             miss
                             interface within its budget, 7 misses of the layout
                             that the model meets at SS
===========================  ==========================================================  =======

The top's timing ran in a wrapper that instantiates ``abacus_lbm`` and takes
the ports' names, with ideal clocks, the kit's buffers for the driving cells,
and the handed-off functional constraints less ``set_timing_derate``, since the
model carries the block's variation. Slack is the worst over each interface's
ports; "step" is the model's port slack less the layout's.

=========  ======  ========  =============  ========  =============
Interface  Corner  Setup     Step           Hold      Step
=========  ======  ========  =============  ========  =============
Streams    SS      159.3 ps  75.6 to 82.0   109.7 ps  63.3 to 95.9
Bus        SS      196.4 ps  76.5 to 95.9   108.4 ps  65.3 to 105.9
AHB-Lite   SS      56.8 ps   20.6 to 59.6   88.0 ps   7.7 to 57.6
Scan       SS      269.4 ps  78.0 to 742.2  144.0 ps  63.9 to 64.8
Streams    FF      306.3 ps  46.4 to 56.0   59.5 ps   46.1 to 64.7
Bus        FF      331.2 ps  53.8 to 64.5   63.4 ps   47.3 to 70.8
AHB-Lite   FF      128.5 ps  10.9 to 32.3   43.4 ps   6.2 to 31.1
Scan       FF      389.3 ps  54.1 to 442.7  81.5 ps   46.5 to 47.3
=========  ======  ========  =============  ========  =============

Steps are in ps. The model reads better than the layout at every port, for
setup and hold alike. With ideal clocks the model's clock tree delay places the block's
registers on the ideal edge, while the sign-off counts the budgets from the
mean register arrival and derates the clock paths on both sides of the
boundary. The hidden misses at SS are the AHB-Lite response path
(``ahb_wdata`` into ``ahb_readyout``, -2.8 ps on the layout, 56.8 ps in the
model) and ``scan_in[7]`` (-3.0 ps and 739.2 ps). The scan path is bounded by
the crossing's ``set_max_delay -ignore_clock_latency``, and the layout tool
warned that the model leaves out path exceptions with ``-through`` or ``-to``.
Both paths change with the new AHB-Lite front end and chain order.

The shapes past the outline are the supply mesh's. The top's M9 straps run
from y = -0.009 to 97.209 um, and 102 M5 straps end at y = 97.223 um, on a die
97.200 um tall. The abstract's obstructions take the same extent. The 27
row-buffer macros stand in the top's GDS as empty cells, as the GDS merge leaves
them, since the kit has no layout for them.

Fault runs
----------

``make handoff-faults`` links the good views into a copy for each fault,
replaces one view with a bad one, and counts the fault as caught only if the
check exits non-zero with a miss that names it. All 14 were caught.

================  ===============================================  ================================================
Fault             Bad view                                         Miss
================  ===============================================  ================================================
empty_view        top's FF Liberty empty                           manifest: ``abacus_lbm_ff.lib: empty``
corner_header     top's FF Liberty naming SS in its header         manifest: header does not name corner FF
lost_pin          top LEF without ``result_bus_in[100]``           1 missing (``result_bus_in[100]``)
lost_ground       top LEF without the VSS pin                      ``VSS missing``
moved_bus_pin     ``result_bus_out[100]`` raised by 0.096 um       1 at another height
pin_off_edge      ``scan_in[0]`` lifted 1 um off the south edge    1 off their edge (``scan_in[0] inside``)
changed_abstract  tile LEF with ``cfg_omega[0]`` moved 0.048 um    differs from the abstract the top was built on
extra_port        top netlist declaring ``extra_port``             1 unmatched (``extra_port``)
slow_fast_view    SS model under the FF names                      1,063 port checks over 10 ps below the layout
tight_budget      900 ps input delay on the read stream            streams setup -363.7 ps
lost_net          first net dropped from the top's SPEF            1 loaded driver without parasitics
lost_supply       one instance of the supply netlist off VDD       51,544 on VDD
changed_block     tile GDS with its own M2 shapes cleared          2 cells' contents differ from the top's tile
renamed_top       tile GDS with its top cell renamed               top cells ``collide_tile_renamed``
================  ===============================================  ================================================

Not run or not checked
----------------------

* The readback timed the top at SS and FF only, and in the functional mode
  only. The TT views, the tile's Liberty and the shift constraints were loaded
  by no wrapper.
* The views model the functional mode. Shift timing at the chip rests on the
  shift SDC and the layout, not on a model.
* The supply netlists were counted, not run through LVS, and the SPEFs were
  read at SS only.
* The GDS was read for its hierarchy and extent. No DRC or LVS ran on the
  handed-off files, which are copies of those that sign-off checks.
* The run used a copy of the build with the final files marked old and the
  committed constraints named on the command line. A run from a clean
  checkout, with the new floorplan, did not happen.

Release run
-----------

``make THREADS=3 handoff handoff-check`` was run again in the release run's
clone (``release.rst``, commit ``d371639``), on its final layouts of both
levels. Every view was built and read back, and all 38 checks of the readback
passed, among them::

    check handoff_abacus_lbm_lef_outline pass 0 pin or obstruction shapes reach past the outline
    check handoff_abacus_lbm_lef_sides pass pins by edge: east 265 south 653 west 265, 0 off their edge
    check handoff_abacus_lbm_ss_model pass 0 port checks timed on the layout but not in the model, 0 misses of the layout that the model meets, 0 over 10 ps below the layout
    readback: every view read back without a miss

The supply overhang and the hidden misses of the first readback above are gone
on this layout.

Release 1.1
-----------

``make THREADS=8 handoff handoff-check`` ran in the clone of release 1.1
(``release.rst``, commit ``32a94bf``) on its final layouts of both levels.
Every view was built and read back, and all 38 checks of the readback passed::

    check handoff_abacus_lbm_lef_outline pass 0 pin or obstruction shapes reach past the outline
    check handoff_abacus_lbm_lef_sides pass pins by edge: east 265 south 653 west 265, 0 off their edge
    check handoff_abacus_lbm_ss_model pass 0 port checks timed on the layout but not in the model, 0 misses of the layout that the model meets, 0 over 10 ps below the layout
    readback: every view read back without a miss

Release 1.2
-----------

``make THREADS=8 handoff handoff-check`` ran in the clone of release 1.2
(``release.rst``, commit ``2be8081``) on its final layouts of both levels.
Every view was built and read back, and all 38 checks of the readback passed::

    check handoff_abacus_lbm_lef_pins pass 1183 signal pins against 1183 port bits, 0 missing (), 0 extra (), 0 of the wrong direction ()
    check handoff_abacus_lbm_lef_outline pass 0 pin or obstruction shapes reach past the outline ()
    check handoff_abacus_lbm_lef_sides pass pins by edge: east 265 south 653 west 265, 0 off their edge ()
    check handoff_abacus_lbm_ss_model pass 0 port checks timed on the layout but not in the model (), 0 misses of the layout that the model meets (), 0 over 10 ps below the layout ()
    readback: every view read back without a miss

Release 1.3
-----------

``make THREADS=8 handoff handoff-check`` ran in the clone of release 1.3
(``release.rst``, commit ``d271c70``). The tile's views come from its final
layout, equal by checksum to release 1.2's, and the top's from the ECO layout
(``abacus_lbm_progress.rst``). Every view was built and read back, and all 38
checks of the readback passed::

    check handoff_abacus_lbm_lef_pins pass 1183 signal pins against 1183 port bits, 0 missing (), 0 extra (), 0 of the wrong direction ()
    check handoff_abacus_lbm_ss_model pass 0 port checks timed on the layout but not in the model (), 0 misses of the layout that the model meets (), 0 over 10 ps below the layout ()
    check handoff_abacus_lbm_ff_model pass 0 port checks timed on the layout but not in the model (), 0 misses of the layout that the model meets (), 0 over 10 ps below the layout ()
    readback: every view read back without a miss

Release 1.4
-----------

``make THREADS=8 handoff handoff-check`` ran in the clone of release 1.4
(``release.rst``, commit ``10ce6e2``). Both levels' views come from layouts
rebuilt from RTL with spare cells, and the hand-off now also holds
``spare_map.rst``, which the manifest reads back against both levels'
netlists. Every view was built and read back, and all 38 checks of the
readback passed::

    check handoff_views pass 22 views of 2 levels, commit 10ce6e2eed49-dirty
    check handoff_abacus_lbm_lef_pins pass 1183 signal pins against 1183 port bits, 0 missing (), 0 extra (), 0 of the wrong direction ()
    check handoff_abacus_lbm_ff_model pass 0 port checks timed on the layout but not in the model (), 0 misses of the layout that the model meets (), 0 over 10 ps below the layout ()
    readback: every view read back without a miss

The checkout is marked dirty because the release run itself rewrites
``runs/signoff.csv`` and ``doc/pin_offsets.rst``. The manifest gives
``spare_clusters = 16`` for the tile and ``21`` for the top.
``make handoff-faults`` was not run for this release.
