Cells of the top by class
=========================

The top (``abacus_lbm``) holds the feeder, the writer, the configuration block
and run control around eight tiles and 27 row-buffer macros. Synthesis gives
its own logic 9,664 cells. The final layout of commit ``98ccb0c``, the last
full build (``runs/abacus_lbm.rst``), has 22,685 placed cells without fillers
and taps. This record shows where the other 13,021 cells come from, which of
them the function needs, and what in the floorplan or the flow would remove
the rest. All figures here come from that build, with the tile of the same
build, unless a row says otherwise.

Counting the cells
------------------

``scripts/cell_classes.tcl`` reads a layout and the synthesized netlist and
puts every placed cell into one class. You run it on the top with
``make abacus_lbm-cells``, which counts the placed and the final DEF and
writes ``build/abacus_lbm/reports/cell_classes.txt``. The viewer runs it on a
DEF with the kit's LEFs, and the layout tool also runs it on a stage's
database. Set ``CELLS_LAYOUT`` to the DEF or database and ``CELLS_NETLIST`` to
the synthesized netlist, with ``PLATFORM_DIR``, ``FLOW_VTS`` and, for the top,
``TILE_VIEWS``. The script ends with a non-zero exit if a file is missing, if
a cell of the netlist has no view, or if any placed cell falls in no class.

=====================================  ===============================================
Class                                  How a cell is recognized
=====================================  ===============================================
Logic from synthesis                   its name is in the synthesized netlist
Scan flops                             a flop of the netlist, now its scan twin
Clock gates                            an ``ICG`` cell
Logic rebuilt by setup repair          name ``remap<n>`` (also ``clone<n>``)
Lockup latches                         name ``scan_lockup_*``
Scan enable tree                       names ``scan_enable_*``, ``scan_en_tree_*``
Port buffers                           names ``input<n>``, ``output<n>``, ``output_buffer<n>``
Repair buffers, placement and setup    name ``rebuffer<n>``
Repair buffers, wire length            name ``max_length<n>``
Repair buffers, slew and load          name ``load_slew<n>`` (also ``split``, ``wire``)
Hold buffers                           name ``hold<n>``
Clock tree buffers                     names ``clkbuf_*`` and the trunk's ``clock_*``
Tie, tap and end cells, fillers        by their cell
=====================================  ===============================================

The last column of the script's table counts the cells that the layout marks
as inserted by the tool's own steps (``SOURCE TIMING`` in the DEF). Every
repair, hold, port and tie cell carries that mark, and no cell of synthesis
does, which confirms the classes by origin as well as by name.

The script also traces each tree of inserted buffers (repair, hold and port
buffers) back to the net it splits, and groups the trees by source and ends.
For each group it gives the buffers, the half perimeter of source and ends
(span), that of the block pins and ports alone, and on a routed layout the
wire drawn. A span far above the pins' span means that logic stands far from
the pins it serves.

Classes of the top
------------------

Placed is ``3_place.def`` and final is ``6_final.def``. Areas are in um2.

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesized
     - Placed
     - Final
     - Synthesized area
     - Final area
   * - Logic from synthesis
     - 6,890
     - 6,846
     - 6,835
     - 663.2
     - 662.4
   * - Scan flops
     - 2,761
     - 2,761
     - 2,761
     - 805.2
     - 1,013.0
   * - Clock gates
     - 11
     - 11
     - 11
     - 3.0
     - 3.0
   * - Logic rebuilt by setup repair
     - 0
     - 59
     - 80
     - 0
     - 8.6
   * - Lockup latches
     - 0
     - 1
     - 1
     - 0
     - 0.2
   * - Scan enable tree
     - 0
     - 151
     - 152
     - 0
     - 15.9
   * - Port buffers
     - 0
     - 0
     - 1,020
     - 0
     - 77.1
   * - Repair buffers, placement and setup
     - 0
     - 4,489
     - 4,544
     - 0
     - 475.1
   * - Repair buffers, wire length
     - 0
     - 136
     - 618
     - 0
     - 59.8
   * - Repair buffers, slew and load
     - 0
     - 242
     - 307
     - 0
     - 31.2
   * - Hold buffers
     - 0
     - 3
     - 3,922
     - 0
     - 320.0
   * - Clock tree buffers
     - 0
     - 0
     - 290
     - 0
     - 47.4
   * - Tie cells
     - 2
     - 2,144
     - 2,144
     - 0.1
     - 93.8
   * - **Cells without fillers and taps**
     - **9,664**
     - **16,843**
     - **22,685**
     - **1,471.6**
     - **2,807.6**
   * - Tap and end cells
     - 0
     - 2,613
     - 2,613
     - 0
     - 76.2
   * - Fillers and decaps
     - 0
     - 0
     - 26,212
     - 0
     - 4,282.3

The swap to scan flops adds 208 um2 without adding a cell. Repair took 57
cells of synthesis out and rebuilt their logic in 80 cells, and resized 500 of
those that stayed.

The same script on each stage's database shows where the classes grew:

==================================  =========  ==========  =======  =======  ======
Class                               Placement  Repair      Tree     Global   ECO
                                               and legal            route
==================================  =========  ==========  =======  =======  ======
Repair buffers, placement, setup    4,956      4,489       4,544    4,544    4,544
Repair buffers, wire length         0          136         136      136      618
Repair buffers, slew and load       0          242         242      242      307
Hold buffers                        0          3           2,268    2,981    3,922
Port buffers                        0          0           1,020    1,020    1,020
Tie cells                           2,144      2,144       2,144    2,144    2,144
Cells without fillers and taps      16,762     16,843      20,486   21,197   22,685
==================================  =========  ==========  =======  =======  ======

Placement (``3_1_global``) adds 4,956 buffers, and 2,144 ties in place of
synthesis' two, before any setup repair runs. The buffers come from the design
repair that timing-driven global placement runs at each of its timing passes
and keeps. The placement log reports 446 um2 of area added by it, 25% of the
cells' area. Setup repair then took 1,148 buffers out and put 469 in. The clock tree stage adds
the port buffers and the first 2,265 hold buffers, global routing another
713, and the routed ECO 941 hold buffers and 547 length and slew buffers.

Where the buffers sit
---------------------

The 10,411 repair, hold and port buffers of the final layout sit on 3,572
trees. The largest groups, from ``cell_classes.txt`` on the final DEF::

    source -> main ends (+ other kinds)                               nets  rebuf length   load  hold  port  span um  pins um  wire um
    port s_axis_tdata -> u_feeder register D                           256    139     50      0  1115   125     50.7      0.0     58.4
    u_feeder register -> top logic, u_feeder register SI               783    126      4      0  1144     0      7.0      0.0      9.9
    port result_bus_in -> tile result_bus_in                           265      0      0      0   509   265     13.5     13.5     18.0
    tile result_bus_out -> port result_bus_out                         265    407      0      5     0   265     23.3     23.3     23.0
    u_writer register -> macro wdata_in                                147    612     26      6    18     0    132.8      0.0    169.7
    macro rdata_out -> top logic                                       130    344    158     28     0     0    146.1      0.0    192.8
    u_writer register -> top logic, u_writer register SI               379     69      0      4   449     0      7.3      0.0      8.7
    tile site_out_data -> u_writer register D                          146    175      3      0   289     0     36.2      0.0     39.0
    top logic -> top logic                                             210    450      1      2     0     0     71.8      0.0     82.4
    u_writer register -> port m_axis_tdata                             256    186      0      0     0   256      7.9      0.0      7.5

Summed by cause, the groups give the table below. Its first row comes from
the count of scan steps further down.

=============================================  =====  ======  =====  =====  =====
Cause                                          Nets   Repair  Hold   Port   Total
=============================================  =====  ======  =====  =====  =====
Scan shift between clock-gate branches                        1,505         1,505
Inputs from the ports and from tile 7          673    398     1,913  391    2,702
The writer's macros 130 to 195 um away         294    1,288   32            1,320
Configuration to all eight tiles               60     1,080                 1,080
Outputs buffered twice (bus, write stream)     556    632     3      556    1,191
Scan and reset wires across the die            35     395     11     10     416
=============================================  =====  ======  =====  =====  =====

The other 2,200 or so buffers lie on the feeder's, the writer's and the
configuration's own nets.

Hold on the scan chains
~~~~~~~~~~~~~~~~~~~~~~~

The chains are cut by location, so a chain often steps from a flop behind one
clock gate to a flop behind another, or to an ungated flop. A separate count
over the final DEF (each scan input traced back through hold and repair
buffers to the flop that drives it, and each flop's clock traced up to its
gate) gives:

=================================  ==========  ============  ============
Scan step                          Steps       With hold     Hold buffers
=================================  ==========  ============  ============
Between different gate branches    1,066       1,001         1,505
Within one gate branch             1,686       134           174
=================================  ==========  ============  ============

Nearly every step across gate branches needs hold padding in shift mode and
almost no step within a branch does. The skew between the branches at FF is
the likely cause. The tile shows the same split (570 of 868 steps across
branches padded with 659 buffers, against 25 of 2,151 within a branch).

Inputs
~~~~~~

The read stream's 256 data bits take 1,115 hold buffers on their way into the
feeder's registers, the bus's 265 input bits 509 on their way into tile 0, and
the last tile's site stream 289 into the writer. The port budgets give every
input a minimum delay of 0 from the mean clock arrival, and the registers that
take these inputs are clocked later than that mean. The wires are short (13 to
51 um of span), so the floorplan plays no part here.

The writer's macros
~~~~~~~~~~~~~~~~~~~

The writer's three macros stand in the second macro row above tiles 5 to 7,
while the writer's logic fills the east column. Their 294 nets span 133 to 195
um and carry 1,320 buffers. The macro pins are a single fixed end of each net,
so the whole span is the distance from the writer's registers to the macros.

A trial of the upright floorplan (the working tree after commit ``faeb52e``,
not committed, run as far as global routing) puts the writer's macros above
the east half of tile 7 beside the writer. There the same nets span 13 to 70
um, and at global routing they carry about 430 buffers against 1,170 in the
build above at the same stage. Their write data take 351 hold buffers there,
which the far macros did not need.

Configuration
~~~~~~~~~~~~~

The run copy's 60 configuration bits each drive the same pins of all eight
tiles, 502 um from the first to the last. Each net carries 18 buffers. Of the
1,080, 612 come from placement and setup repair (placement had put in 720),
325 are for wire length, nearly all from the routed ECO, and 143 for slew and
load. The nets' span is within 15 um of the pins' own span, so the
run control's place is not the cause. The pins are.

Outputs and ports
~~~~~~~~~~~~~~~~~

Placement buffered the bus outputs (407 buffers on 265 nets of 23 um) and put
186 buffers on the write stream's 256 data outputs, against the 10 fF port
load and the output budgets. The clock tree stage then put a port buffer on
every port but the clocks and ``scan_en``, so these outputs carry two buffers
in series.

Scan and reset wires
~~~~~~~~~~~~~~~~~~~~

The scan ports stand at the middle of the south edge. Chains that start at
the ports run 313 to 323 um to their first flop, chains that end in the east
run 568 um back to tile 0's scan inputs, and the scan outputs run 265 um from
tile 7. With ``scan_en`` and the two reset trees these wires take 416 buffers.

Ties
~~~~

The 2,144 tie cells hold the 27 macros' write masks high (1,728 cells), 397
unused write-data bits low, and the inputs of 19 constant registers. Placement
gives each tied pin a tie of its own (``repair_tie_fanout``), where synthesis
had two.

The tile
--------

===================================  ===========  ==========  ==========
Class                                Synthesized  Placed      Final
===================================  ===========  ==========  ==========
Logic from synthesis                 15,041       14,913      14,913
Scan flops                           3,039        3,039       3,039
Clock gates and tie                  14           14          14
Lockup latches                       0            8           8
Scan enable tree                     0            135         135
Port buffers                         0            0           640
Repair buffers, placement and setup  0            377         377
Hold buffers                         0            0           1,685
Clock tree buffers                   0            0           153
**Cells without fillers and taps**   **18,094**   **18,486**  **20,964**
Tap and end cells                    0            764         764
===================================  ===========  ==========  ==========

The tile grows by 16% where the top more than doubles. Of its 1,685 hold
buffers, 684 sit on scan steps, 659 of them across clock-gate branches, and
most of the rest on its input and output ports (211 on the bus inputs, 154 on
the site inputs, 301 before the site outputs).

What the function does not need
-------------------------------

Synthesis' logic, the scan flops, the clock gates, the rebuilt logic, the
lockup latch, the scan enable tree and the clock tree serve the design (10,130
cells). The tie cells serve it too, but their count is the flow's. The 10,411
repair, hold and port buffers serve timing and the electrical limits. The
table gives for each cause what would remove its cells. The savings are
estimates from the counts above and were not run.

=============================  ======  ==============================================================  ================
Cause                          Cells   What would remove them                                          Estimate
=============================  ======  ==============================================================  ================
Scan steps across gates        1,505   Stitch each chain gate by gate, its flops sorted by clock gate  about 1,400 top,
                                       and then by location, in both stitch scripts                    650 each tile
Writer's macros far away       1,320   The upright floorplan, with the writer's macros over the east   about 740 at
                                       half of tile 7 beside the writer                                global route
Ties one per pin               2,144   One tie per macro for the mask and one for the unused data,     about 2,070
                                       held under dont_touch, so that tie repair keeps them whole
Outputs buffered twice         556     Buffer the ports before global placement, so that placement's   up to 590
                                       repair counts the port buffer
Scan and reset wires           416     Scan outputs under tile 7 and chains that end next to tile 0    up to 170
Configuration to eight tiles   1,080   A copy of the run registers for each half of the row, or a      about half
                                       register stage in each tile that passes the bits on
Input hold                     1,913   Minimum input delays from the neighbour's clock to output, or   not estimated
                                       the input registers clocked at the mean arrival
=============================  ======  ==============================================================  ================

Note that the upright floorplan also changes the tap and end cells, which the
22,685 do not count. The trial above has 8,611 against 2,613, because the
single macro row along the north edge cuts every row of the band at each of
the 27 macros.

What was run
------------

The script ran with the viewer on ``1_synth.v``, ``3_place.def`` and
``6_final.def`` of the top and the tile of the last full build, through
``make abacus_lbm-cells`` on copies of the top's files, and with the layout
tool on every stage's database of both levels and on the trial's databases up
to global routing. Each run passed. It failed as it must on a copy of the
placed DEF with one buffer renamed ``spare_cell_7`` ("FAIL: 1 cells fall in
no class"), on the top's DEF read with the tile's netlist (5,888 cells
without a class) and on a missing DEF. The scan-step count, the hold ends and
the tie loads came from scratch scripts that are not part of the project.
Nothing here was routed or timed again. The savings in the last table are not
measured.

Weaknesses
----------

* The classes rest on the names that the layout tool's steps give their
  cells. A tool that names them otherwise makes the script fail rather than
  count them wrongly, but the class "placement and setup" cannot tell the
  placer's buffers from setup repair's in one layout, only stage by stage.
* The causes come from connectivity and placement, not from timing reports.
  The skew between gate branches is inferred from where the hold buffers sit
  and was not measured.
* The drawn wire length sums the path segments of each net and leaves vias
  and patches out.
* The trial of the upright floorplan is a run in progress from an uncommitted
  tree, so its figures only show the direction.

Final layout
------------

On the release 1.0 layout (commit ``d371639``) the top had 19,708 logic cells
(2,690 um2), against 22,685 on the first full pass. One tie cell now holds
each macro's write mask (27 in place of 1,728), and registers with a tied
input stand at their ports.

``make abacus_lbm-cells`` ran on the layout of release 1.1 (commit
``32a94bf``, ``release.rst``), after the scan enable's new root buffer was
given its class. The final layout has 20,529 cells without fillers and taps:

==============================================  ======  ========
Class                                           Cells   um2
==============================================  ======  ========
logic from synthesis                            6,748   659.9
scan flops (synthesis' flops, swapped)          2,762   1,018.4
clock gates                                     11      3.0
logic rebuilt by setup repair                   64      6.4
lockup latches                                  2       0.4
scan enable tree                                98      12.8
port buffers                                    1,036   75.5
repair buffers, placement and setup             3,090   341.2
repair buffers, wire length                     890     87.9
repair buffers, slew and load                   697     68.1
hold buffers                                    4,393   353.5
clock tree buffers                              295     53.3
tie cells                                       443     19.4
==============================================  ======  ========

The hold buffers are the largest class the function does not need. Most of
them pad the read stream's inputs into the feeder: the port budgets count
from the mean clock arrival at the block's registers, and at FF that mean
lay about 50 ps ahead of the feeder's registers in the runs of this round
(203.2 against 253.9 ps on one path), so every ``s_axis`` bit wants about
50 ps of delay. This is left as it is and not tried: a tree that clocks the
feeder's input registers earlier would remove most of them, but it would have
to keep the skew over every core clock pin within 100 ps, against 90.5 ps at
SS now.

Scan steps and port hold
------------------------

``scripts/hold_causes.tcl`` counts where the hold buffers of one layout sit.
It follows each scan flop's ``SI`` back through buffers and inverters to the
flop, lockup latch, port or tile pin that drives it. It follows each clock
pin up through the clock tree to its clock gate or clock port, which names
the flop's branch. A step whose two flops sit on different branches, a gated
and an ungated flop among them, counts as a step between branches. The
chains' ends at the ``scan_out`` ports and at the tiles' ``scan_in`` pins
count as steps into a port. For each input bus the script counts the buffers
from the port to the first loads that are not buffers, and for each output
bus those from the last driver to the port. At the top it does the same for
the tiles' outputs. Its last line sums the layout's hold buffers by cause and
counts each buffer once.

``make abacus_lbm-cells`` now also writes
``build/abacus_lbm/reports/hold_causes.txt``. ``make collide_tile-cells``,
from ``flow/cells.mk``, writes the tile's ``cell_classes.txt`` and
``hold_causes.txt`` into ``build/collide_tile/reports``. Both count the
placed and the final DEF. To run the script by hand with the viewer, you set
``CELLS_LAYOUT``, ``PLATFORM_DIR``, ``FLOW_VTS`` and, for the top,
``TILE_VIEWS``. It ends with ``FAIL`` and a non-zero exit if a file is
missing or the layout has no scan flop. It also fails if a scan input traces
back to anything but a flop, lockup latch, port or tile pin, or if a clock
pin reaches neither a clock gate nor a clock port.

To count the layouts of another build folder, you name its layouts as old
files with ``-o``, so that make leaves them and their stamps alone. Without
``-o`` make compares each stage's input hash with the working tree and
rebuilds the layouts when a flow file has changed since that build. Check
with ``make -n`` first that the viewer is the only tool it would run::

    B=/path/to/build
    make -n BUILD=$B -o $B/abacus_lbm/1_synth.v -o $B/abacus_lbm/3_place.def \
        -o $B/abacus_lbm/6_final.def abacus_lbm-cells
    make BUILD=$B -o $B/abacus_lbm/1_synth.v -o $B/abacus_lbm/3_place.def \
        -o $B/abacus_lbm/6_final.def abacus_lbm-cells
    make BUILD=$B -o $B/collide_tile/1_synth.v -o $B/collide_tile/3_place.odb \
        -o $B/collide_tile/6_final.def collide_tile-cells

The reports go into the folder's own ``reports`` folders. If the folder must
stay as it is, point ``BUILD`` at a folder of links to its layouts and to the
tile's ``abstract`` folder.

The tables below come from ``make abacus_lbm-cells collide_tile-cells`` with
this script on the release 1.1 layouts (commit ``32a94bf``, ``release.rst``),
read through a folder of links. They count the final DEFs. Buffers count
every buffer and inverter on a path, the hold buffers among them.

Scan steps of the top:

=================================  =====  =========  ============  =======
Scan step                          Steps  With hold  Hold buffers  Buffers
=================================  =====  =========  ============  =======
Between different gate branches    1,017  974        1,047         1,185
Within one gate branch             1,735  207        215           248
From a port or tile pin            8      8          27            41
From a lockup latch                2      0          0             4
Into a lockup latch                2      0          0             0
Into a port or tile pin            72     2          3             78
**All steps**                      2,836  1,191      1,292         1,556
=================================  =====  =========  ============  =======

Port paths of the top, for the buses with hold buffers and the last tile's
outputs into the top. The other buses carry no hold buffer, and
``hold_causes.txt`` lists them all.

============================  =========  ====  =====  =======  ============================
Bus                           Direction  Bits  Hold   Buffers  First loads or last driver
============================  =========  ====  =====  =======  ============================
``s_axis_tdata``              in         256   1,028  1,355    the feeder's registers
``result_bus_in``             in         265   785    1,050    tile 0's ``result_bus_in``
``ahb_wdata``                 in         32    33     81       top logic
``scan_in``                   in         8     27     41       run control's scan inputs
``m_axis_tready``             in         1     2      3        top logic
``g_tile[7] site_out_data``   out        146   0      520      the writer's registers
``g_tile[7] site_out_mark``   out        5     0      27       top logic
``g_tile[7] site_out_valid``  out        1     0      12       top logic
``g_tile[7] result_bus_out``  out        265   0      891      the ``result_bus_out`` ports
============================  =========  ====  =====  =======  ============================

Scan steps of the tile:

=================================  =====  =========  ============  =======
Scan step                          Steps  With hold  Hold buffers  Buffers
=================================  =====  =========  ============  =======
Between different gate branches    862    643        652           678
Within one gate branch             2,169  17         17            79
From a port or tile pin            8      8          8             16
From a lockup latch                0      0          0             0
Into a lockup latch                8      0          0             0
Into a port or tile pin            8      0          0             8
**All steps**                      3,055  668        677           781
=================================  =====  =========  ============  =======

Port paths of the tile, for the buses with hold buffers:

==================  =========  ====  ====  =======  ===============================
Bus                 Direction  Bits  Hold  Buffers  First loads or last driver
==================  =========  ====  ====  =======  ===============================
``result_bus_in``   in         265   265   530      the tile's own registers
``site_in_data``    in         146   227   373      the input register
``cfg_ux_in``       in         16    15    31       the tile's own registers
``cfg_uy_in``       in         16    15    31       the tile's own registers
``cfg_omega``       in         12    12    24       the tile's own registers
``cfg_rho_in``      in         16    10    26       the tile's own registers
``scan_in``         in         8     8     16       the chains' first flops
``core_rst_n``      in         1     1     2        the tile's own registers
``site_out_data``   out        146   284   430      the output register
``result_bus_out``  out        265   9     274      the tile's own registers
``site_out_valid``  out        1     1     2        the output register
==================  =========  ====  ====  =======  ===============================

Each hold buffer counts once in the sums below, for the first scan step or
port path that reaches it. The other scan steps are those from and into
ports, tile pins and lockup latches.

=====  =====  ============  ============  ===========  ==========  =====
Level  Hold   Scan, across  Scan, within  Scan, other  Port paths  Rest
=====  =====  ============  ============  ===========  ==========  =====
Top    4,393  1,047         215           30           1,848       1,253
Tile   1,671  652           17            8            839         155
=====  =====  ============  ============  ===========  ==========  =====

Steps across gate branches carry most of the chains' hold buffers, 1,047 of
1,292 at the top and 652 of 677 in the tile, and nearly every such step has
one. At the top the read stream into the feeder and the bus into tile 0 take
most of the port paths' share. The last tile's site outputs now reach the
writer without a hold buffer, where the scratch count of the earlier build
found 289. The script does not split the rest. A scratch trace of the same
final DEF, not part of the project, puts 610 of the top's rest on the
writer's write data into its macros, 272 on the feeder's outputs into tile 0
and 194 on the configuration registers' outputs into run control. The placed
DEFs of the same run have 2 hold buffers at the top, both on port paths, and
none in the tile.

Both targets ran and passed on those layouts. The script failed as it must
on a copy of the tile's final DEF in which the hold buffer that drives one
flop's ``SI`` was made an ``AND2x2`` cell ("FAIL: 1 of 3055 scan steps trace
to no flop, lockup latch, port or tile pin", and make stopped), on a copy in
which one clock tree buffer was made an ``AND2x2`` cell (23 of 3,060 clock
pins without a branch) and on a missing DEF.

Release 1.2
-----------

Release 1.2 takes out the buffers whose cause could be named: the chains of
both levels are stitched by clock-gate branch, and the registers that take
the read stream hang on an early tap of the top's register tree
(``abacus_lbm.rst``). The RTL, the constraints and the margins are those of
release 1.1. The figures below come from the release 1.2 run (``release.rst``)
through ``make abacus_lbm-cells collide_tile-cells``, against the same targets
on the release 1.1 layouts.

Classes of the final layouts:

=============================================  ==========  ==========  ==========  ==========
Class                                          Top 1.1     Top 1.2     Tile 1.1    Tile 1.2
=============================================  ==========  ==========  ==========  ==========
logic from synthesis                           6,748       6,778       14,516      14,480
scan flops                                     2,762       2,762       3,039       3,039
clock gates                                    11          11          13          13
logic rebuilt by setup repair                  64          23          591         601
lockup latches                                 2           2           8           8
scan enable tree                               98          111         128         39
port buffers                                   1,036       1,036       640         634
repair buffers, placement and setup            3,090       2,808       406         388
repair buffers, wire length                    890         985         0           0
repair buffers, slew and load                  697         739         0           2
hold buffers                                   4,393       2,943       1,671       932
clock tree buffers                             295         282         149         136
tie cells                                      443         443         1           1
**Cells without fillers and taps**             **20,529**  **18,923**  **21,162**  **20,273**
=============================================  ==========  ==========  ==========  ==========

The engine (the top and eight tiles) has 181,107 cells against 189,825, 8,718
fewer: 7,112 from the tiles and 1,606 from the top. The top's repair, hold and
port buffers number 8,511 against 10,106, and each tile's hold buffers 932
against 1,671. Note that release 1.1's record gave 1,685 hold buffers a tile
from an earlier build; its own layout has 1,671.

Scan steps and port paths
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_causes.tcl`` on the final layouts of both releases:

=======================================  =============  =============  =============  =============
Hold buffers on                          Top 1.1        Top 1.2        Tile 1.1       Tile 1.2
=======================================  =============  =============  =============  =============
scan steps between gate branches         1,047 (1,017)  17 (26)        652 (862)      0 (13)
scan steps within one branch             215 (1,735)    361 (2,726)    17 (2,169)     49 (3,018)
other scan steps                         30             25             8              4
``s_axis_tdata`` into the feeder         1,028          691
``result_bus_in`` into tile 0            785            717
the tile's ``site_in_data``                                            227            224
the tile's ``site_out_data``                                           284            306
the tile's ``result_bus_in``                                           265            10
other port paths                         35             21             63             82
the rest                                 1,253          1,111          155            257
**All hold buffers**                     **4,393**      **2,943**      **1,671**      **932**
=======================================  =============  =============  =============  =============

The figures in parentheses are the steps of each kind. Steps between branches
fell from 1,017 to 26 at the top and from 862 to 13 in the tile, and their
hold buffers with them. The steps within one branch that still take hold
buffers lie in the largest branches (each feeder slot's 256 registers, the
packer's branches and the ungated core and fabric registers), whose leaves
differ by a few picoseconds.

Each change's share
~~~~~~~~~~~~~~~~~~~

The top was built with each change in turn, on release 1.1's netlists and the
tile with branch-ordered chains (``README.rst``). The figures are those of the
final layouts:

=================================================  ======  ======  =====  ======
Top built with                                     Hold    Repair  Port   Cells
=================================================  ======  ======  =====  ======
release 1.1                                        4,393   4,677   1,036  20,529
chains by branch, ports buffered before placement  3,659   5,325   1,163  20,544
the same and the early input tap                   3,261   5,197   1,163  20,058
chains by branch and early tap (release 1.2)       2,943   4,532   1,036  18,923
the same, outputs keeping placement's buffer       3,596   4,584   508    19,126
=================================================  ======  ======  =====  ======

The chains by branch took 890 to 970 hold buffers off the top's scan steps in
each trial, and 624 off each tile. Between the two trials with the ports
buffered before placement, the early tap took 721 hold buffers off the read
stream. Against release 1.1 the read stream has 337 fewer.
Buffering the ports before placement took 480 placement buffers off tile 7's
bus outputs, but the placement changed with it and cost more than it saved,
and so did letting an output keep placement's buffer as its port buffer,
through the tree that came out of it. Both stay out of the release.

Power
~~~~~

``make power-split`` divides each release's workload power by level and by
class, from both sign-off runs:

=============================  =======  =======  =======  =======  =========  =========
Class                          Tile     Tile     Top      Top      Engine     Engine
                               1.1      1.2      1.1      1.2      1.1        1.2
=============================  =======  =======  =======  =======  =========  =========
registers                      6.47     6.48     2.67     2.69     54.44      54.55
logic                          4.90     4.88     1.06     1.06     40.24      40.09
clock gates                    0.04     0.04     0.02     0.02     0.32       0.31
clock tree buffers             1.77     1.76     2.56     2.56     16.73      16.63
hold buffers                   0.43     0.30     0.86     0.64     4.32       3.01
repair buffers                 0.10     0.09     1.75     1.70     2.56       2.46
port buffers                   0.26     0.26     0.37     0.37     2.41       2.46
lockup latches                 0.01     0.01     0.00     0.00     0.06       0.07
**Logic of the level**         13.97    13.82    9.30     9.04     121.10     119.59
=============================  =======  =======  =======  =======  =========  =========

The figures are in mW, and the engine counts eight tiles and the top. The
27 macros draw 157.83 mW by their Liberty at the workload (157.84 mW in
release 1.1) and the 40.50 mW that the specification adds, so the workload
power is 317.91 mW against 319.43 mW. The saving of 1.51 mW in the logic
comes mostly from the hold buffers (1.31 mW); the scan steps' hold buffers
switch in functional operation too, since every flop's output drives the next
flop's scan input. Both runs' per-instance tables passed the script's own
check that the parts sum to the run's figure within 1%. The script failed as
it must on a copy of the tile's table with one cell renamed ("FAIL: ... falls
in no class").

What limits the top's buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps 8,511 repair, hold and port buffers against the 6,500 aimed at.
A scratch trace of the release 1.2 layout (not part of the project; each
buffer counted by the source and the ends of its tree) puts the largest groups
here:

==============================================  =====  ==============================================
Group                                           Cells  What limits it
==============================================  =====  ==============================================
Configuration to all eight tiles                1,279  The pins spread over 502 um, longer than the
                                                       wire that repair allows; a repeater chain
                                                       needed as many cells
Bus into tile 0 (port and hold buffers)         982    The tile's hold at its pins against a budget
                                                       counted from the top's mean; clocking tile 0
                                                       earlier would widen the skew past 100 ps
Read stream into the feeder                     924    The early tap's lead is held at 28 ps by the
                                                       skew across the hierarchy (93.3 ps at SS)
Bus and write-stream outputs, two buffers       1,301  The port buffers after the tree; buffered
                                                       before placement they cost more than they
                                                       saved
The writer's macros                             711    55 ps of macro hold at FF against registers
                                                       that lead them by less; an earlier tap slowed
                                                       the last tiles
Tile 7's site stream to the writer              478    The writer's registers spread along the band
                                                       above the last tile
==============================================  =====  ==============================================

Three attempts at the top's buffer count beyond the causes above were run and
rejected: a repeater chain for the configuration, the kit's delay cells for
hold (tried in the tile, 905 cells against 932) and the writer's macros one
trunk level up. The target stays open with 8,511 as the best figure.
