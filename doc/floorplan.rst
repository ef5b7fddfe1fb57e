Abacus-LBM top floorplan
========================

The top ``abacus_lbm`` is one row of eight collide tiles with their 27
row-buffer macros in two rows above them, a column of the top's own logic at
each end and a strip of wires along the south edge. The picture shows the
placed top, with north at the top.

.. image:: images/abacus_lbm_placed.png
   :width: 100%

You build it with ``make abacus_lbm-place`` and check it with
``make abacus_lbm-check``; ``make abacus_lbm-image`` redraws the picture. The
scripts are ``flow/abacus_lbm/floorplan.tcl`` and ``place.tcl``, with their
settings in ``flow/abacus_lbm/setup.tcl``. They find the tiles, the macros and
the top's units by query and derive every size below from the tile's abstract
and the synthesized netlist, so the figures move when those do. The figures
here are those of the first placement on the tile's abstract of 69.66 um.

Outline
-------

The height follows from the stack of the south strip, the tiles, the two
macro rows and the rows below each macro row. The width is the row of tiles
plus the two columns, and the columns are where the derivation from the
utilization target acts.

=======================  ===========  ==============================================
Part                     Size         Why
=======================  ===========  ==============================================
South strip              4.32 um      Tiles' south pins, the configuration bus and
                                      scan wires; 2.16 um overflowed at placement
Tiles                    69.66 um     The abstract, on a 0.432 x 2.16 um grid so
                                      that its pins fall on the top's tracks
Rows below a macro row   4 rows       Ties of the macros' write masks, and room
                                      for the wires along the macro rows
Macro rows               2 x 8.36 um  Macros turned R90, 33.6 um wide
Channels                 2.052 um     The tile pitch of 71.712 um on the grid
Halos                    1.026 um     Half a channel, round tiles and macros
West column              9.504 um     The feeder's 152 site wires down to the
                                      first tile, on half of M5's and M7's tracks
East column              23.220 um    The same wires out of the last tile, plus
                                      the writer's logic at 52%
Die                      604.368 x    0.0587 mm2
                         97.200 um
=======================  ===========  ==============================================

The outline comes from 52% as follows. The synthesized cells with their scan
flops take 1,644 um2, so at 52% they need 3,162 um2 of free area. Their
registers and the logic in front of them give each unit its share: the feeder
780 um2 (1,500 um2 free) and the writer 697 um2 (1,340 um2 free). The west
column grows until the west end, with the pockets above the first two tiles,
holds the feeder's share, but it never drops below the width that the site
stream needs. The writer's macros fill the second row above the last three
tiles, so the east column takes the writer's whole share on top of that
width. The configuration sits at its pins in the strip and in the middle
pockets.

The free area that results is 7,958 um2 by the outline and 7,824 um2 in rows,
2.5 times the 3,162 um2 that 52% asks for. At the first placement the top's
cells, repair buffers and ties included, take 2,177 um2, 27.8% of the rows.
The target is out of reach because most of the free area is there for wires
or is fixed by the macros, not sized by cells:

===============  =========  ==========  ===========
Region           Rows       Cells       Utilization
===============  =========  ==========  ===========
West column      842 um2    531 um2     63%
East column      2,166 um2  798 um2     37%
South strip      1,852 um2  405 um2     22%
Pin rows         1,435 um2  329 um2     23%
Pockets          1,529 um2  113 um2     7%
===============  =========  ==========  ===========

Tiles block M1 to M6 and M7 runs north and south, so every horizontal wire of
the top must use the strip, the macro rows or the columns. The strip and the
rows below the macro rows were widened until global routing at placement
stopped overflowing, and the pockets above the first five tiles stay, since the
macro rows fix them and the configuration needs only part of them.

Tiles and macros
----------------

The tiles stand west to east in cascade order at y = 4.32 um, each the right
way up, so that every tile's clock pin is at the same offset. The flow orders
them by the site stream, not by name.

Each tile's macros stand directly above it, found by the write data that they
take from the tile. The two whose pins sit at the tile's outer thirds (macros
0 and 1) share the first row, centred on the tile; macro 2, whose pins sit in
the middle third, stands above them in the second row, centred on its pins.
Above the last three tiles the second row also holds the writer's three
macros, each east of the tile's macro 2 so that it stands nearer the writer.
Every macro's left edge is set so that its pins fall on M5 tracks.

Logic regions
-------------

The feeder fills the west column and the pockets above the first tiles, and
the writer the east column. The strip between the columns carries a soft
blockage, so that global placement puts no logic there and leaves it to
buffers, except for 40 um each side of the AHB-Lite pins: HREADYOUT and HRESP
follow the bus inputs through logic in the same cycle, so that logic must sit
at the pins.

Pins
----

All signal pins are on M5 (south) and M4 (west and east), and all are fixed.

==================================  =====  ======================================
Ports                               Edge   Place
==================================  =====  ======================================
``s_axis_*``                        south  West end, 0.096 um apart, from x = 1 um
``m_axis_*``                        south  East end, 0.096 um apart, to 1 um short
                                           of the east edge
``ahb_*``                           south  West of the centre, 0.768 um apart
``core_clk``                        south  Centre of the south edge
``fabric_clk``, ``fabric_rst_n``,   south  Beside the clock, west
``scan_in``
``core_rst_n``, ``scan_en``,        south  Beside the clock, east
``scan_out``
``result_bus_in``                   west   At the first tile's bus pin heights
``result_bus_out``                  east   At the last tile's bus pin heights
``VDD``, ``VSS``                    top    One pin on each M9 strap
==================================  =====  ======================================

The streams' pins stand close together below the columns, because each pin
further in would cost a horizontal track along the strip.

Clock
-----

``core_clk`` enters at the middle of the south edge, so that a balanced trunk
along the strip reaches every tile's clock pin at the same distance each way.
The trunk and the macros' early clock come with the clock tree.

Power
-----

The power estimate comes first. Each netlist is timed at TT (0.7 V) with data
nets switching in a fifth of the cycles, a micron of wire on each net and a
clock tree at twice the flops' clock pins. Its power a cell is then taken at
the larger of its cells and its budget, so that the mesh holds the 233,000
cells of the budgets at 1.06 GHz:

==========================  ==========  ==========  ==========
Part                        Netlist     Sized for   Power
==========================  ==========  ==========  ==========
Tile, one of eight          18,094      27,000      16.3 mW
Top's own logic             9,540       17,000      14.6 mW
Logic in all                            233,000     144.6 mW
Logic, times 1.25 for                               180.8 mW
glitches
Row-buffer macros           27          27          40.5 mW
Total                                               221.3 mW
==========================  ==========  ==========  ==========

That is 3.8 W/mm2 on 0.0587 mm2, or 316 mA at 0.7 V. On the review's 0.07 mm2
the same power is 3.2 W/mm2, and 2.6 W/mm2 without the factor for glitches, at
the top of the review's 2 to 3 W/mm2.

The mesh is sized from it before the grid is drawn. ``mesh_estimate.py``
solves each rail's mesh as a grid of straps with the current spread evenly over
the die, fed from bumps 16 um square in each rail, the two rails on the same rows
and alternating at half the bump pitch. It takes the lightest strap set
that keeps the drop within 1.0% of the supply, which leaves 0.6% of the top's
1.6% for the vias and the lower layers. The bumps stand 40 um apart in each
rail, in three rows, inside the 50 um at most, because two rows at 50 um left
the macro rows along the north edge too far from the feed. The chosen mesh is
then 1.2 um straps every 6.4 um for each rail, with 6.1 mV of drop on the
mesh. Each bump becomes up to nine feed points on the M9 straps under it, 360
for VDD and 405 for VSS; the floorplan writes them in sign-off's form to
``build/abacus_lbm/reports/power_sources.toml``, and
``make signoff/abacus_lbm_power.toml`` copies them for sign-off.

The estimate's straps stand on M9. M8 is laid out from the tiles instead. Its straps lie
midway between the tiles' M6 strap pairs, 2.0 um wide, one rail every
8.64 um, so that they cross the tiles clear of the tiles' M6 to M9 via stacks.
pdngen stops the core grid's straps at every block that has a grid of its own,
so the floorplan draws each M8 strap on across the whole die and joins it to
every M9 strap of its rail. Without that, M8 carried current east and west
only in the strip and the macro rows, and the static drop reached 5.5%.

Below the mesh:

* The tiles' M6 straps join the M9 straps that cross them by via stacks two
  cuts wide, which keep most M7 tracks over the tiles free. The V6 cuts on the
  tiles' wide straps are 288 nm long and stand 340 nm apart along the strap.
* The macros' M4 pins join the M8 straps by stacks four cuts tall, which leave
  most of M6 free over the macros.
* The top's rows have M1 and M2 rails and M5 straps every 2.16 um, joined to
  M8 by stacks at most five cuts tall, whose M6 pads may be no taller than
  640 nm. They have no M6 straps, which would run into the tiles' M6 pins.
* Every via stack above M5 spaces its cuts at least 0.114 um apart in both
  directions, wider than pdngen's default arrays, whose V6 and V8 cuts stand
  too close for the deck.
* The rows between the two macro rows are taken out. The macros' grids leave
  them too short for M5 straps to reach M8, and their rails, fed only from
  the ends, dropped 38 mV. The bottom row is taken out too, because its
  ground rail lies on the die's edge, where no via reaches it.

Checks
------

``make abacus_lbm-check`` runs ``scripts/check_top_floorplan.tcl`` on the
placed top. It reports the utilization against 52%, and fails if the macros
are not turned R90 or not in two rows along the north edge, if a tile lacks
its three macros above it, if a channel is wider than 10 um, if a block has no
halo or a cell stands in one, if a pin is off its edge, or if the settings or
the supply leave M1 to M7 for signals and M8 and M9 for the mesh.
