Abacus-LBM integration
======================

``abacus_lbm`` is one hard macro: eight ``collide_tile`` blocks in a row, 27
row-buffer macros along its north edge, and the feeder, writer and AHB-Lite
configuration between them. The chip places it 16 times per die, one copy for
each HBM channel pair. This page tells you how to place, clock, reset, feed and
test a copy. What the ports and registers do is in :doc:`interface`, and the
design itself in :doc:`specification`.

The figures below come from the release run recorded in ``runs/release.rst``,
and the manifest of ``make handoff`` gives them again for the views that you
receive (its keys are named in the tables).

Views
-----

``make handoff`` builds every view from the final databases of both levels into
``build/handoff/<level>/``, and ``make handoff-check`` reads each of them back as
you will. Nothing in ``build/`` is committed, so the views of a release are
those of the run that ``build/handoff/manifest.toml`` names. The manifest lists
every file with its level, corner or mode, size and SHA-256, the commit of the
checkout (marked when the tree was dirty), the final databases with their
checksums and write times, and the figures of each level. The keys that this
page names belong to its ``[figures.abacus_lbm]`` table.

=================================================  ====================================================
File                                               Contents
=================================================  ====================================================
``abacus_lbm.gds``                                 the top merged with its eight tiles
``collide_tile.gds``                               the tile alone, the same cell as inside the top
``abacus_lbm.lef``                                 abstract: outline, signal pins, VDD and VSS as
                                                   placed on M9, obstructions on M1 to M9
``abacus_lbm_ss.lib``, ``abacus_lbm_tt.lib``,      timing model of the functional mode at each
``abacus_lbm_ff.lib``                              corner, one session a corner
``abacus_lbm.v``, ``abacus_lbm_pg.v``              final netlist, and the same with supply
                                                   connections for LVS
``abacus_lbm.spef``                                parasitics of the kit's one extraction corner
``abacus_lbm_func.sdc``, ``abacus_lbm_shift.sdc``  constraints of the two modes, as sign-off reads them
``abacus_lbm_feed_points.toml``                    feed points of the supply mesh on M9
=================================================  ====================================================

The tile has the same set but for the feed points, since the top feeds it over
its M6 pins. Note that the 27 row-buffer macros (``fakeregfile_128x64``) stand
in the GDS as empty cells, because the kit has no layout for them, and that
their timing is a typical view derated by 10%. Every figure that rests on them
is an estimate, and the chip must merge the memory's own layout.

Release 1.4 rebuilds both levels from RTL with spare cells, so every view of
both levels is new: GDS, netlists, parasitics, timing models and the LEF
obstructions. Take the tile's views again with the top's, since the tile
inside the top's GDS is the new one. The outlines and pins of both abstracts
are release 1.3's, so a floorplan made for release 1.3 stands. At every
corner the top's AHB-Lite setup arcs and the fabric clock's minimum period lie
within 10 ps of release 1.2's (``make top-ahb-views``), so the bus timing that
release 1.3 moved by up to 123.5 ps is back where release 1.2 had it. Time the
chip again with the views of release 1.4. The spare map (``spare_map.rst``)
lists the spare clusters that a later metal-only fix may use.

Release 1.5
-----------

Release 1.5 is a metal-only change on release 1.4's routed top. Only signal
wires and vias change, on M1 to M7 and V1 to V6. No cell is added, removed,
moved or resized, and the tile is release 1.4's. Eight pins change net
(``eco/metal/connections.txt``): those of the OAI21 and the first inverter of
spare cluster 17, and one input of each of two gates of the design, one of them
now held by the cluster's low tie.

Registers
~~~~~~~~~

Two things change at the AHB-Lite port:

* A word write (``ahb_size`` = 2) to STATUS (0x04), DEPTH (0x24) or PROGRESS
  (0x28) takes one wait state and ends with OKAY. It changes no register and
  has no effect on a run. Release 1.4 answered it with the two-cycle ERROR.
* DEPTH[7:4] is REVISION and reads 1, so DEPTH reads 0x18 at N = 8 where
  release 1.4 reads 0x08. DEPTH[3:0] still reads N.

Everything else is release 1.4's at every port and register, in both modes. A
transfer with ``ahb_size`` other than 2 still gets ERROR at any offset, as does
every transfer to an unmapped offset, and the reads of the other registers are
unchanged. AHB-Lite masters commonly take an ERROR response as a bus fault,
and a driver that writes a block of registers back from a copy writes the
read-only ones too, which release 1.5 now accepts. Use REVISION to tell release
1.5 from release 1.4. Note that a configuration write in such a block is still
refused while ENABLE is set or the core is busy (:doc:`interface`).

Views of release 1.5
~~~~~~~~~~~~~~~~~~~~

Take the top's views again. ``make metal-views`` checks the tile's views
against the checksums of release 1.4's release run, and the top's abstract and
timing models against release 1.4's top.

=====================================  ==============================================
Views                                  Release 1.5 against release 1.4
=====================================  ==============================================
``collide_tile.gds``, ``.lef`` and     release 1.4's, equal by checksum
the three timing models
``abacus_lbm.gds``                     differs on M1 to M7 and V1 to V6 alone
``abacus_lbm.lef``                     release 1.4's pins and outline
``abacus_lbm_ss.lib``, ``_tt.lib``,    every arc and the fabric clock's minimum
``_ff.lib``                            period within 5 ps of release 1.4's, but for
                                       the excepted arcs below
``abacus_lbm.v``, ``abacus_lbm_pg.v``  new, since eight pins change net and seven
and ``abacus_lbm.spef``                nets are routed again
=====================================  ==============================================

A floorplan made for release 1.4 stands. The setup and hold arcs of the
AHB-Lite inputs whose logic the change rewires may move by more than 5 ps, so
they are held to the AHB-Lite port budget instead. ``make metal-arcs-table``
writes them to ``runs/abacus_lbm_metal_arcs.csv``, and the table below gives
them from the release run. Time the AHB-Lite interface again with release
1.5's timing models.

Each excepted input's largest shift of its setup or hold tables against
release 1.4's, and the least slack of the view against the port budget, are
given in ps. A negative shift is a smaller constraint. Every other arc of the
three views moved by at most 1.04 ps, and the fabric clock's minimum period by
+0.22 ps (SS), +0.39 ps (TT) and +0.51 ps (FF).

===============  =====  ========  ========  ========  =========  =========  =========
Input            Arc    Shift SS  Shift TT  Shift FF  Slack SS   Slack TT   Slack FF
===============  =====  ========  ========  ========  =========  =========  =========
``ahb_write``    setup  -28.02    -19.90    -15.58    1,101.8    1,163.9    1,199.9
``ahb_write``    hold   +2.56     +1.90     +1.64     55.9       33.2       23.0
``ahb_addr[5]``  setup  -20.76    -14.22    -10.77    1,054.8    1,129.6    1,172.6
``ahb_addr[5]``  hold   +0.88     +0.76     +0.72     57.1       35.2       26.2
``ahb_addr[4]``  setup  -14.96    -8.61     -6.46     1,047.3    1,127.9    1,173.8
``ahb_addr[4]``  hold   +0.72     +0.61     +0.60     50.5       28.9       19.5
``ahb_addr[3]``  setup  -14.96    -8.61     -6.46     1,026.4    1,110.7    1,158.8
``ahb_addr[3]``  hold   +0.89     +0.76     +0.72     60.7       37.1       27.3
``ahb_addr[2]``  setup  -14.96    -8.61     -6.46     1,051.3    1,127.7    1,172.8
``ahb_addr[2]``  hold   +0.89     +0.76     +0.72     55.6       32.7       23.2
===============  =====  ========  ========  ========  =========  =========  =========

The inputs are those of the write term of the address-phase refusal, which the
change ties off (``scripts/abacus_lbm_metal_exceptions.txt``). Their paths into
the refusal register end at the tied gate, so their setup arcs shrink.

The comparison of release 1.4's AHB-Lite views with release 1.2's, above,
stands as it was, because release 1.4's layout is frozen and its views cannot
change.

Masks
~~~~~

The change is drawn on M1 to M7 and V1 to V6, and the GDS differs from
release 1.4's on those layers alone, which ``make metal-masks`` checks. These
are the masks that the change needs. In release 1.5's layout the differing
shapes lie on M1 to M6 and V1 to V5 (431 shapes), and M7 and V6 come out equal
to release 1.4's.

==================================  ==============
Layers                              Masks
==================================  ==============
M1 to M7, V1 to V6                  new
M8, M9, V7, V8                      release 1.4's
every base layer, below M1 (cells)  release 1.4's
==================================  ==============

The 1.2 GHz grade
-----------------

Release 1.6 adds a second grade of the block, closed at 833 ps (1.2 GHz) at SS
and built from release 1.5's RTL. Its abstracts are release 1.5's: the tile's
LEF is the same file byte for byte, and the top's outline, every pin's layer,
shape and place, and the places and orientations of the 8 tiles and 27 macros
are equal (``make fast-compare-tile fast-compare-top``). The feed points are
the same too, so either grade drops into the same slot with the same bumps.
``make handoff`` builds the grade's views into ``build/handoff_fast/`` beside
release 1.5's, and its manifest names the grade and its period.

=========================  ===============================  ===============================
Item                       Release 1.5 (1.06 GHz)           1.2 GHz grade
=========================  ===============================  ===============================
Core clock                 943 ps                           833 ps
Stream and bus budgets     377 ps and 472 ps                333 ps and 417 ps
AHB-Lite budgets           1,125 ps                         1,125 ps
Timing views               ``build/handoff/``               ``build/handoff_fast/``, the
                                                            top's clock-to-output about 5 ps
                                                            later at SS and 12 ps at FF
Workload power             317.8 mW                         368.9 mW at 830 ps
Energy per site-update     42.85 pJ                         43.93 pJ
Static drop, top           1.02%                            1.16%
SLVT share                 2.9% (tile 2.9%, top 3.2%)       6.0% (tile 6.1%, top 5.4%)
Read stream's clock lead   39.7 ps                          21.8 ps
=========================  ===============================  ===============================

Use the timing views of the grade that you place: the grade's tile and top
are synthesized and laid out again, so their netlists, parasitics and arcs
differ from release 1.5's even where the abstract is the same. The figures of
this table come from the grade's sign-off runs recorded in
``runs/release.rst``.

The six-tile derivative
-----------------------

Release 1.7 adds ``abacus_lbm`` at a cascade depth of 6, on release 1.5's
tile. The cell keeps the name ``abacus_lbm`` and release 1.5's ports, clocks,
modes and budgets, so a chip takes one variant, never both. ``make handoff``
builds its views into ``build/handoff_n6/``, and its manifest names the
cascade depth, the period and the tile's release, with the tile views'
checksums, which equal release 1.5's.

=========================  ===============================  ===============================
Item                       Release 1.5                      Six-tile derivative
=========================  ===============================  ===============================
Outline                    607.392 x 110.430 um             463.968 x 110.430 um
Tiles and macros           8 and 27                         6 and 21
South-edge pins            release 1.5's places             the same rules over the shorter
                                                            edge: streams at the two ends,
                                                            AHB-Lite west of the centre,
                                                            ``core_clk`` at the centre, so
                                                            their x positions differ
East-edge bus pins         at tile 7's bus pin heights      at tile 5's, the same heights
Feed points                ``abacus_lbm_feed_points.toml``  the derivative's own, 540 a rail,
                                                            from its outline
Bus latency                8 cycles                         6 cycles
Throughput                 6.997 site-updates a cycle       5.438 site-updates a cycle
Workload power             317.8 mW                         246.1 mW
``DEPTH``                  0x18                             0x16
=========================  ===============================  ===============================

The workload power of both is the sign-off's figure, which counts the top's
cells, the macros' Liberty power with 1.5 mW a macro, and each tile at the
power of the tile's own sign-off (13.78 mW), since the tile's timing views
carry none. Without the tile's sign-off beside it, the top's figure leaves the
tiles out (163.67 mW in the derivative's first sign-off, against 246.05 mW).
Use the derivative's own timing views:
its top is synthesized and laid out again, so its netlist, parasitics and arcs
differ from release 1.5's.

Outline and pins
----------------

The views describe the block at R0. Every signal pin is on an edge, and the
north edge has none.

============================  =====  =====  ============================  ==========================================
Ports                         Edge   Layer  Place                         Manifest key
============================  =====  =====  ============================  ==========================================
Outline                                     607.392 x 110.430 um          ``width_um``, ``height_um``
``s_axis_*`` (259)            south  M5     x = 1.020 to 13.404 um
``ahb_*`` (82)                south  M5     x = 232.908 to 295.116 um
clocks, resets and scan (21)  south  M5     x = 295.884 to 311.484 um
``m_axis_*`` (291)            south  M5     x = 592.428 to 606.348 um
``result_bus_in`` (265)       west   M4     y = 40.236 to 72.924 um       ``pins_west_from_um``, ``pins_west_to_um``
``result_bus_out`` (265)      east   M4     the heights of the west pins  ``pins_east_from_um``, ``pins_east_to_um``
VDD, VSS                      top    M9     one pin on each M9 strap,     ``vdd_shapes``, ``vss_shapes``
                                            1.2 um wide, each rail every
                                            5.4 um
============================  =====  =====  ============================  ==========================================

South pins stand 0.048 um apart in the stream groups, on every M5 track, and
0.768 um apart in the AHB-Lite group. ``core_clk`` enters at the middle of the
south edge.

Placing 16 copies
-----------------

The abstract obstructs M1 to M9 over the whole outline, because the block routes
signals up to M7 and carries its supply mesh on M8 and M9 up to its edges. Route
nothing of the chip over a copy, and keep the chip's own mesh out of its
outline. Your wires reach the pins from outside the outline on the pin's layer,
so leave a channel along the south edge for the 653 south pins and one beside
the west and east edges for the bus.

Place every copy R0. MX keeps the bus on the west and east edges but moves the
stream and AHB-Lite pins to the north edge and mirrors the feed points. MY and
R180 put the bus input on the east.

``result_bus_out`` leaves on the east at exactly the heights at which
``result_bus_in`` enters on the west (``make handoff-check`` holds every pair to
it), so copies that stand in one row at the same height can pass the bus
straight across the channel between them. The bus budget gives each side of a
copy half the cycle, however, so a wire from one copy's ``result_bus_out`` to
the next copy's ``result_bus_in`` has no time of its own. Register the bus
between copies, or pay for the wire from the bus ports' slack, which
``make handoff-check`` writes for every port to
``build/handoff_work/readback/abacus_lbm_ss_ports.txt`` and ``_ff_ports.txt``.

The supply mesh is clipped to the outline, so copies may abut at the channel
that your bus wiring needs.

Clocks and resets
-----------------

==============  ==============  ================================  ==========
Clock           Port            Functional                        Scan shift
==============  ==============  ================================  ==========
``core_clk``    ``core_clk``    943 ps, 833 ps in the 1.2 GHz     10 ns
                                grade
``fabric_clk``  ``fabric_clk``  2.5 ns, asynchronous to core_clk  10 ns
==============  ==============  ================================  ==========

In shift mode both clock ports carry the tester's one shift clock. The port
budgets count from the mean clock arrival at the block's registers, so your
tree must bring each clock to the block's pin earlier than to your own
registers by that arrival. The timing models declare the spread of the block's
own tree as the clock tree delay at each clock pin, and the manifest gives both
figures for every corner (``mean_clock_arrival_<clock>_<corner>_ps``,
``clock_tree_min_<clock>_<corner>_ps`` and ``clock_tree_max_<clock>_<corner>_ps``).

Both resets are active low. :doc:`specification` (Resets) gives the lengths and
effects, and :doc:`interface` (Reset of the fabric side) the AHB-Lite cycles
around a fabric reset.

================  ====================  ============================  ========================================
Reset             Least length          Release                       Effect of this reset alone
================  ====================  ============================  ========================================
``core_rst_n``    16 core_clk cycles    asynchronous, through a       stops the engine, empties the pipelines,
                                        two-flop synchronizer         returns all credits and clears READY
                                                                      and the sticky errors
``fabric_rst_n``  16 fabric_clk cycles  synchronous to fabric_clk,    ends any AHB-Lite transfer and clears
                                        within the AHB-Lite input     the registers and ENABLE, so the core
                                        budget, as the bus's HRESETn  finishes its strip, flushes and stops
================  ====================  ============================  ========================================

The resets need no order. Either may come alone, and after both the core starts
only once ENABLE has been seen low. Reset the stream partners with
``core_rst_n``, because the block drops whatever it held. Its
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tkeep`` and ``m_axis_tlast`` are
low from the third ``core_clk`` edge that samples ``core_rst_n`` low
(:doc:`interface`, Top ports), so a beat can still move at the two edges
before. A transfer sampled at the first ``fabric_clk`` edge after the fabric
reset's release gets a second wait state.

Port budgets
------------

The budgets are in the constraints, not in the timing models. Every budget
counts from the mean clock arrival at the block's registers, with a BUFx4 driver
and a 10 fF load, and every minimum delay is 0.

================  ===========================  ==========  =========================  =====
Interface         Ports                        Clock       Functional                 Shift
================  ===========================  ==========  =========================  =====
Streams           ``s_axis_*``, ``m_axis_*``   core_clk    377 ps                     4 ns
Pass-through bus  ``result_bus_*``             core_clk    472 ps                     4 ns
AHB-Lite          ``ahb_*``, ``fabric_rst_n``  fabric_clk  1.125 ns                   4 ns
Scan              ``scan_in``, ``scan_out``    core_clk    377 ps in, ``scan_out``    4 ns
                                                           not timed
Core reset        ``core_rst_n``               core_clk    472 ps to the first stage  4 ns
================  ===========================  ==========  =========================  =====

The SDCs take the mean arrival from the sign-off command's SDC procedures
(``at_mean_arrival``), which they source. Without those, give each budget
on its clock alone and let your tree place the block's registers as above.
``fabric_rst_n`` has the AHB-Lite budget, because the bus releases it on
``fabric_clk`` as HRESETn.

The models carry the block's variation, so do not derate them again. They leave
out the block's path exceptions with ``-to`` or ``-through``, among them the
false path to ``scan_out`` and the bound of the crossings, so the crossings
between ``core_clk`` and ``fabric_clk`` stay inside the block's sign-off. Timed
in a wrapper with ideal clocks, a model reads a few to some tens of ps better
than the block's own layout at its ports (``runs/handoff.rst``), so hold the
budgets, not the models' slack, as the contract.

Power
-----

The block's supply pins are its M9 straps, and the chip feeds them from bumps.
``abacus_lbm_feed_points.toml`` lists the feed points in sign-off's form, and
sign-off's static drop assumes an ideal supply at exactly those points, so your
bumps must land on them. Each bump becomes up to nine points on the M9 straps
under it.

=================  =========================================================
Item               Figure
=================  =========================================================
Supply layers      M8 and M9, block pins on M9
Bumps              16 um square, 30 um apart in each rail, rails alternating,
                   four rows (``flow/abacus_lbm/setup.tcl``)
Feed points        720 on VDD, 720 on VSS (``feed_points_vdd``,
                   ``feed_points_vss``)
Power              317.9 mW on the workload: 8 tiles 110.5 mW, the
                   27 macros 157.8 mW by their Liberty and 40.5 mW
                   at the specification's 1.5 mW each (estimate), the
                   top's own cells 9.0 mW (``make power-split``)
Static drop, top   0.96% VDD, 1.02% VSS
Static drop, tile  0.15%
=================  =========================================================

The static drop limit is 2% of the supply on each rail, shared between the
levels because their drops add: 1.6% in the top's mesh and 0.4% in the tile.
The block uses the whole 2% below its feed points, so the drop from the supply
to the bumps is the chip's to budget on top of it. Sixteen copies at the
workload power draw about 5.1 W, an estimate like the macros' share of it.

Scan
----

The block has 8 chains, with ports ``scan_in[7:0]``, ``scan_out[7:0]`` and
``scan_en``, shifted at 100 MHz. Chain k starts on the top's core flop nearest
``scan_in[k]``, runs through a segment of the top's own flops, ends on the core
flop nearest tile 0's ``scan_in[k]``, and then runs through chain k of tiles 0
to 7 in order. Each tile's chain ends in a lockup latch. The fabric-domain flops
form one run inside one top segment, between two lockup latches, one at each
change of clock. Hold ``scan_en`` high for the whole of a shift, and give both
clock ports the one shift clock.

=========================  ===========================================================
Item                       Figure
=========================  ===========================================================
Flops in a chain           3,377 to 3,386 (345 or 346 of the top, 379 or
                           380 in each tile)
Lockup latches in a chain  8, and 10 in the chain that holds the fabric run
Chain heads and tails      every chain starts and ends on a ``core_clk`` flop
=========================  ===========================================================

Interface
---------

The streams follow AXI4-Stream, the configuration port AHB-Lite with one wait
state on every transfer, and the registers, responses and every case where
requests meet are specified in :doc:`interface`. Verify against that page
rather than this one.

Known misses
------------

The block is not signed off in full: its sign-off ends OPEN on the die-area
goal alone. ``signoff/pending`` lists the misses with their figures, and
``make handoff-check`` adds its own.

======================================  =======================================  ==============================================
Miss                                    Figure                                   Reason
======================================  =======================================  ==============================================
Top utilization                         16.0% of the free area against 52%       the macro band leaves more free area than
                                                                                 52% allows (``doc/floorplan.rst``)
Die area goal                           67,074 um2 against 54,300 um2            the same
Row-buffer macros                       empty cells, typical timing derated      the kit has no layout or corner views for them
                                        by 10%
======================================  =======================================  ==============================================
