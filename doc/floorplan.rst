Abacus-LBM top floorplan
========================

The top ``abacus_lbm`` is one row of eight collide tiles under a band of 27
upright row-buffer macros along the north edge. A margin at each end carries
the streams between the south pins and the feeder and writer, and a strip of
wires runs along the south edge. The picture shows the placed top, with north
at the top.

.. image:: images/abacus_lbm_placed.png
   :width: 100%

You build it with ``make abacus_lbm-place`` and check it with
``make abacus_lbm-check``; ``make abacus_lbm-image`` redraws the picture. The
scripts are ``flow/abacus_lbm/floorplan.tcl`` and ``place.tcl``, with their
settings in ``flow/abacus_lbm/setup.tcl``. They find the tiles, the macros and
the top's units by query and derive every size below from the tile's abstract
and the synthesized netlist, so the figures move when those do. The figures
here come from the run named in ``runs/abacus_lbm.rst``.

Outline
-------

The height is the stack of the south strip, the tiles, two rows under the
band and the macros. The width is the row of tiles plus the two margins.

=======================  ============  ============================================
Part                     Size          Why
=======================  ============  ============================================
South strip              4.32 um       Tiles' south pins, the configuration and
                                       scan wires and the clock trunk; 2.16 um
                                       overflowed at placement
Tiles                    69.66 um      The abstract, on a 0.432 x 2.16 um grid so
                                       that its pins fall on the top's tracks
Rows under the band      2 rows        Ties of the macros' write masks and the
                                       last turns of the wires into the macros
Macro band               33.6 um       Macros upright, their tops at the north
                                       edge
Channels                 2.052 um      The tile pitch of 71.712 um on the grid
Halos                    1.026 um      Half a channel, round tiles and macros
West margin              17.280 um     The feeder's 152 site wires down to the
                                       first tile beside the bus's hold repeaters,
                                       and room where it meets the strip (16 um
                                       at least)
East margin              18.468 um     The last tile's 152 site wires and the 291
                                       write-stream wires up into the writer, on
                                       70% of M5's and M7's tracks
Die                      607.392 x     0.0671 mm2
                         110.430 um
=======================  ============  ============================================

Three arrangements were placed and routed globally on the same netlist
before this one was kept (``runs/abacus_lbm.rst``):

====  ======================================  ==================  ===========  ==================
Run   Arrangement                             Die                 Placement    Global route
====  ======================================  ==================  ===========  ==================
A     Margins on half of M5 and M7, four      610.416 x 110.970   26 gcell     no overflow
      rows under the band                     um, 67,737 um2      edges over
B     Margins on 70% of the tracks, two       603.504 x 110.430   9 to 44      no overflow; routed
      rows under the band                     um, 66,645 um2      edges over   with no violation
C     As B with a strip of 2.16 um            603.504 x 108.270   2,056 edges  not judged
                                              um, 65,342 um2      over
====  ======================================  ==================  ===========  ==================

B is the smallest outline that routes globally. The strip cannot shrink
further, and the margins and the band are set by their wires and the macros,
not by cells. On the final RTL the corner where the west margin meets the strip
left a few routing violations at 12 and 14 um, so the west margin is 16 um at
least (``runs/abacus_lbm.rst``).

Utilization and the area goal
-----------------------------

The specification asks for 52% of the free area and gives the outline that 52%
would need, 54,300 um2. Neither can be reached with the tiles in one row and
the macros upright along the north edge. The band alone leaves 10,467 um2
free beside the macros (571.6 um of tile row, 34.8 um tall, less 27 macros
with their halos). The top's own cells take far less than that:

==============================  ============
Figure                          Value
==============================  ============
Free area (die less tiles,      16,150 um2
macros and halos)
Of it in the band               10,467 um2
Top's cells, final layout       see ``runs/abacus_lbm.rst``
Utilization at most             cells / 10,467 um2
==============================  ============

The utilization can never exceed the top's cell area over the band's free
area, however small the margins and the strip, so 52% would need 5,440 um2 of
cells in the top, about twice what it has. The die cannot shrink below the row
of tiles with its channels (571.6 um) times the stack of strip, tiles and band
(110.4 um), 63,100 um2 before either margin, against the goal of 54,300 um2.
Both stay listed as misses in ``signoff/pending``. The pockets of the band are
used for logic and wires and are not filled to reach a figure.

Tiles and macros
----------------

The tiles stand west to east in cascade order at y = 4.32 um, each the right
way up, so that every tile's clock pin is at the same offset. The flow orders
them by the site stream, not by name.

Each tile's three macros stand directly above it, found by the write data
that they take from the tile. Over an ordinary tile each macro stands R0, with
its pin edge (west) above the centre of its 144 pins on the tile's north edge,
so that half of its wires rise beside it and half rise over its body on M5 and
M7 and turn back on M6. Over the last tile the tile's own three stand in the
west half, packed in the order of their pins, and the writer's three stand in
the east half, mirrored (MY) so that their pin edges face the writer east of
them. Each pin edge there keeps a channel of 1 um beyond the halos.

Every macro's pins lie on M4 tracks and midway between M5 tracks, and M5 is
barred from 0.15 um outside each pin edge to 0.1 um inside it. The pins end
24 nm short of the macro's own M4 rails, so a via dropped onto a pin from M5
overhangs into the rails. With M5 barred there, every pin is entered along M4
from outside the macro. The first route without the bar left 9,145
violations, 8,816 of them at the pins; with it the route is clean.

Horizontal wires across the band
--------------------------------

Over a macro only M6 carries horizontal signals (the macro blocks M1 to M4
and M8 is the mesh), 525 tracks over its 33.6 um. The writer's wires enter
the band from the east margin, so the macros above the last tile carry the
most. ``scripts/band_cuts.py`` counts the nets whose routed horizontal wires
cross the centre line of each macro in the final layout; the worst count is
in ``runs/abacus_lbm.rst``. With the writer's macros west of the writer's
logic, as the first plan had them, the westmost of six macros would have
carried at least 731.

Logic regions
-------------

The feeder fills the west margin and the pockets above the first tiles, the
writer the east margin, and the configuration and the run control the middle
pockets. The strip between the margins carries a soft blockage during global
placement only, so that global placement puts no logic there and leaves it to
buffers. The placement stage removes it before any repair: left in place, it
kept repair's own placement steps from leaving a cell in the strip, so that
setup repair moved the AHB-Lite decoder, which global placement had put at its
pins, 218 um west to the blockage's end, and the tiles' clock leaves 35 um past
its ends (``runs/abacus_lbm.rst``). Every AHB-Lite output is registered, so no
logic needs to sit at its pins.

Each macro's write mask is tied high by one tie cell beside its pins, since
the mask pins carry no timing and the tie cell no load limit.

Pins
----

All signal pins are on M5 (south) and M4 (west and east), and all are fixed.

==================================  =====  ======================================
Ports                               Edge   Place
==================================  =====  ======================================
``s_axis_*``                        south  West end, 0.048 um apart, from x = 1 um
``m_axis_*``                        south  East end, 0.048 um apart, to 1 um short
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

Clock
-----

``core_clk`` enters at the middle of the south edge, and a balanced trunk
along the strip reaches every tile's clock pin at the same distance each way.
Beside each tile's leaf in the strip, a buffer of the tile's branch drives a
climb over the tile to a buffer under the band, which feeds one buffer beside
each macro's clock pins, at the top of its pin edge. Over the last tile the
writer's three macros have a climb of their own beside their pin edges, and
the tile's own climb ends in the gap west of its packed macros, since the
rows between their halos are under a micron wide. The macros are clocked
about 50 ps ahead of the tiles' registers, for their hold, and the top's own
registers have a tree of their own, balanced against the tiles'.

Power
-----

The mesh is sized from the measured workload power of the first full pass,
306 mW, not from the earlier estimate of 221.6 mW. ``mesh_estimate.py``
solves each rail's mesh as a grid of straps with that power spread evenly over
the die, fed from bumps 16 um square, the two rails
on the same rows and alternating at half the bump pitch. It takes the
lightest strap set that keeps the drop within 1.0% of the supply, which leaves
0.6% of the top's 1.6% for the vias and the lower layers, and no set lighter
than 1.14 times the first pass's metal on M9. The bumps stand 30 um apart in
each rail, in four rows, because at 40 um the band's top edge and the writer's
corner dropped 14.3 mV. The chosen mesh is 1.2 um straps every 5.4 um for each
rail (44% of the layer, against 37.5% at the first pass), with 4.0 mV of drop
on the mesh. Each bump becomes up to nine feed points on the M9 straps under
it, 720 for each rail, over the whole die, the band and the writer's corner
included. The floorplan writes them in sign-off's form to
``build/abacus_lbm/reports/power_sources.toml``, and
``make signoff/abacus_lbm_power.toml`` copies them for sign-off.

M8 is laid out from the tiles. Its straps lie midway between the tiles' M6
strap pairs, 2.0 um wide, one rail every 8.64 um, so that they cross the tiles
clear of the tiles' M6 to M9 via stacks. pdngen stops the core grid's straps
at every block that has a grid of its own, so the floorplan draws each M8
strap on across the whole die, over the tiles and the band, and joins it to
every M9 strap of its rail. Where pdngen left a partial via at a grid's edge,
a whole one replaces it.

Below the mesh:

* The tiles' M6 straps join the M9 straps that cross them by via stacks two
  cuts wide, which keep most M7 tracks over the tiles free. The V6 cuts on the
  tiles' wide straps are 288 nm long and stand 340 nm apart along the strap.
* The macros' M4 rails run along M4, so M5 straps over each macro, a pair
  every 1.08 um with one pair on the macro's centre line, cross them and join
  the M8 straps by stacks five cuts tall, which leave M6 over the macros free
  for the wires to their pins. At 2.16 um the stacks alone left 8.2 mV of VSS
  drop at the macros with the mesh taken as ideal.
* The top's rows have M1 and M2 rails and M5 straps every 2.16 um, joined to
  M8 by stacks at most five cuts tall, whose M6 pads may be no taller than
  640 nm. They have no M6 straps, which would run into the tiles' M6 pins.
* Every via stack above M5 spaces its cuts at least 0.114 um apart in both
  directions, wider than pdngen's default arrays, whose V6 and V8 cuts stand
  too close for the deck.
* In the strip, where the core grid's M8 straps stop at the tiles, pdngen
  adds one strap for each rail 60 nm apart, under the spacing of wide M8. The
  floorplan moves them 0.4 um apart each way with their vias and fill.
* The bottom row is taken out, because its ground rail lies on the die's
  edge, where no via reaches it.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later fix can be made in
the metal layers alone. A cluster is 17 cells of the kit's smallest drive on
two abutting rows, 3.7 um wide: the gates and ties in the lower row, and the
clock gate with its two scan flops in the upper one. The cells, their
connections and the state of every cluster are listed in
:doc:`spare_map`, which ``make spare-map`` writes from the final layouts.

The floorplan stage creates the clusters, each at the free place nearest a
point that it derives from the floorplan, on rows that no placed cell, block,
halo or band takes, and fixes them there before global placement. Every later
database holds them with the same masters in the same places.

================  ========  ===================================================
Level             Clusters  Points
================  ========  ===================================================
``collide_tile``  16        a 4 x 4 grid over the core, 17.15 um apart; each
                            cluster keeps half a micron clear of the bus flop
                            band and the row-buffer flop band
``abacus_lbm``    21        ``core_clk``: 12 along the band over the tiles, a
                            quarter of the way up from the tiles, where the
                            pockets' registers gather; 2 in the west margin at
                            a quarter and three quarters of the tiles' height;
                            3 in the east margin at a sixth, a half and five
                            sixths of the die's height. ``fabric_clk``: 3 in
                            the band at both ends and the middle of the
                            AHB-Lite pins, and 1 in the strip under the
                            ``ahb_rdata`` pins, whose upper registers stand at
                            their pins
================  ========  ===================================================

The top's points were chosen on release 1.3's placement, in which its
registers reached from the west margin over the whole band to the east
margin, not only the feeder's and writer's regions. With 12 clusters along
the band, every register of that placement stood within 25 um of a cluster
of its own clock. The count is a floor of the plan, which named 14.

Two figures are checked at each level by ``make spare-check`` on the final
layouts, and on the tile's placed layout in CI:

* Share: the spare cells make 1% to 2% of the level's logic cells, counted
  without fill, taps, blocks and spares.
* Reach: every register lies within 20 um (tile) or 30 um (top) of the centre
  of a complete cluster on its own clock.

========================  ==================  ==================
Figure                    ``collide_tile``    ``abacus_lbm``
========================  ==================  ==================
Spare cells               272                 357
Share of logic cells      1.35%               1.85%
Worst reach               12.2 um             25.6 um
========================  ==================  ==================

The figures come from the release 1.4 run (``runs/release.rst``). The gates
and ties carry dont_touch. The clock gates and flops do not, because the tree
builder must reach their clock pins, and every stage that saves a database
puts back the master of any that a repair has resized.

Six-tile derivative
-------------------

The six-tile top of release 1.7 is built through the same floorplan stage,
which takes every size from the tile's abstract and the netlist. The stack of
strip, tiles, rows under the band and macro band does not depend on N, so
only the width changes.

=======================  =====================  ====================================================
Part                     Six tiles              Why
=======================  =====================  ====================================================
Width                    463.968 um             17.280 + 6 x 69.66 + 5 x 2.052 + 18.468 um, release
                                                1.5's margins
Height                   110.430 um             release 1.5's stack
Die                      51,236 um2             against 67,074 um2 at eight tiles
Macros                   21                     three over each tile, the writer's three with tile 5's
Free area                12,771 um2             7,560 um2 of it in the band beside the macros
Mesh                     release 1.5's straps   1.2 um at 5.4 um a rail on M8 and M9, 540 feed points
                                                a rail, generated from the outline
Spare clusters           21                     release 1.4's rule over the new outline
=======================  =====================  ====================================================

The pins follow release 1.5's rules: the stream pins at the two ends of the
south edge, AHB-Lite west of the centre, ``core_clk`` at the centre, and the
bus at tile 0's and tile 5's bus pin heights on the west and east edges. The
writer's entry path, release 1.5's worst, now comes from tile 5.

The area goal of 42,400 um2 and the 52% utilization are missed for release
1.5's reason. The row of six tiles with its channels (428.2 um) times the
stack (110.4 um) is 47,300 um2 before either margin, and the top's cells
(2,523 um2) fill a fifth of the free area (20.0%), which the band alone would
hold at 52% with room to spare. Both are listed in ``signoff/pending``.

With six tiles ``core_clk``'s centre falls on the channel between tiles 2 and
3, and three leaves a side cannot be balanced by halving. The derivative's
clock stage (``flow/abacus_lbm_n6/clock.tcl``) puts the root in the strip at
that channel, a repeater halfway to each side, and a branch buffer under tile
1 and under tile 4, each driving the leaves of its three tiles. The outer
leaves' wires are a tile pitch (71.7 um) longer than the middle one's, about
10 ps at SS, so the middle leaf's buffer stands off its pin along the strip,
towards the root, and its wire runs out to the buffer and back. The stage moves
the buffer until the middle tile's clock pin sees the mean of the outer two.
The six leaves then agree within 1.3 ps at SS and 1.7 ps at FF at the tree
stage, and within 1.9 and 2.1 ps on the final layout.

Each side's macros have a branch of their own, driven by the root beside the
tiles' branch, since the writer's extra climb on the east branch made tile 5's
leaf 4.4 ps later than tile 3's. Each group of macros is scheduled by moving
its climb driver along the strip, away from its branch, until the macros lead
their tile's registers by 57 ps at SS or the least hold slack into them comes
down to 6 ps, whichever comes first. The nets from a tile's pins to its macros
are under dont_touch, so repair never pads them, and the macros end 60 to 63
ps ahead, against release 1.5's 44.5 ps (``runs/abacus_lbm_n6.rst``).

Checks
------

``make abacus_lbm-check`` runs ``scripts/check_top_floorplan.tcl`` on the
placed top. It reports the utilization against 52%, and fails if a macro is
not upright (R0 or MY), if the macros do not stand in one row along the north
edge, if a tile's three macros do not stand above it, if the writer's three
are not in the east half of the last tile's span, if a channel is wider than
10 um, if a block has no halo or a cell stands in one, if a pin is off its
edge, or if the settings or the supply leave M1 to M7 for signals and M8 and
M9 for the mesh.
