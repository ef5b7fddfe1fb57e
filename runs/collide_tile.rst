Collide tile runs
=================

This record follows the tile from its first synthesis to a placed tile with
its views. You rerun any of it with ``make collide_tile-place``,
``make collide_tile-check`` and ``make collide_tile-abstract``; reports are in
``build/collide_tile/reports/`` and logs in ``build/collide_tile/logs/``.
All timing is at SS (0.63 V, 100 C) with ideal clocks, 30 ps of setup
uncertainty and 5% derates, from ``constraints/collide_tile_func.sdc``.

The RTL changed between most of these runs, so the cell counts move a little
from row to row. Each run used the RTL of its moment.

First synthesis
---------------

The first synthesis of the tile gave 19,654 cells, 2,770 of them registers,
in 2,624.9 um2, against a budget of 27,000 cells and a ceiling of 81,000. With
LVT and SLVT offered at the same price, SLVT took 43.8% of the cells, and the
run stopped at the limit of 28%::

    Cells 19654, *_ASAP7_75t_SL 8599 (43.8%), limit 28%
    ERROR: [TCL-002] the fastest threshold takes 43.8% of the cells

A leakage price of 0.2 on the fastest threshold brought SLVT to 20.3% for
0.6% more area, and the estimate still met the clock. A price of 0.1 left it
at 29.4%.

Scan outputs in functional mode
-------------------------------

The first placement with scan stitched missed by 152 ps, all on the eight
paths from the lockup latches to ``scan_out``. A latch opens at the falling
edge, so with half the period outside the tile nothing could meet. Repair
judged the clock out of reach, downsized 1,767 cells and swapped 383 to
LVT, and ended at -121 ps with 14 ns of TNS::

    Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by core_clk)
    Endpoint: scan_out[0] (output port clocked by core_clk)
                                -152.2   slack (VIOLATED)

In functional mode ``scan_out`` feeds only the next tile's ``scan_in``, whose
flops ignore it while ``scan_en`` is low, so its output budget is now zero;
shift mode times the chain. The same placement then closed at +13 ps.

Flop groups
-----------

The placed picture showed the 265 bus flops at both side edges and part of the
row-buffer flops near the west stream. The floorplan now confines both groups,
found by their ports: the bus flops to a band 5.9 um wide down the middle over
the height of the bus pins, the row-buffer flops to a strip along the north
edge. The first try left both bands empty, because the scan swap replaced the
flops after they had joined their groups; the swap now keeps each flop in its
group. The stream flops reach the west and east edges by themselves.

Utilization
-----------

Sized at 58% for the synthesized cells with their scan twins, the placed tile
came out at 60.6%, since repair added 2% and the scan enable tree and lockup
latches another 0.6%. Two changes put that growth into the die's size.
Synthesis now builds paths between registers 10% short, which grew its area
by 3% and left repair 1.6%. The die is sized with the lockup latches and the
enable tree too, and the tree now cuts its sinks into groups of up to 20
rather than halving down to the limit, which took it from 272 buffers to 161.

Power grid
----------

The stock grid (M5 and M6 straps every 5.4 um) dropped 8.1% at the worst cell
and 0.64% on average, with the top feeding every M6 strap and default
switching activity (57 mW). Straps every 2.16 um on M5 and every 4.32 um on M6
bring that to 3.1% and 0.16%. The worst cells sit in dense patches of adder
logic, where denser straps help little:

=========  =========  ==========  ===========
M5 pitch   M6 pitch   Worst drop  Mean drop
=========  =========  ==========  ===========
5.40       5.40       50.9 mV     4.0 mV
2.16       5.40       22.6 mV     1.1 mV
5.40       2.16       41.5 mV     2.1 mV
2.16       2.16       18.1 mV     0.8 mV
2.16       4.32       19.3 mV     1.0 mV
=========  =========  ==========  ===========

The budget of 0.4% (2.5 mV) is not met. The activity is the tool's default,
not a measured one.

Results
-------

=============================  ===============  ===============
Figure                         First placement  Latest
=============================  ===============  ===============
Synthesized cells              17,551           18,094
Registers                      3,064            3,039
Synthesized area               2,485 um2        2,486 um2
SLVT share after synthesis     5.5%             9.5%
Die side                       not recorded     69.66 um
Placed cells                   18,523           18,442
Placed utilization             not checked      58.8%
SLVT share after placement     0.9%             3.4%
WNS at placement               -118.9 ps        +24.5 ps
TNS at placement               -13,420 ps       0 ps
Static drop, worst             not run          3.1%
=============================  ===============  ===============

The worst path of the latest placement runs through the collision's
equilibrium brackets::

    Startpoint: u_collision.stage4_density[0]$_DFF_P_
    Endpoint: u_collision.stage5_bracket_diagonal[84]$_DFF_P_
                                  24.5   slack (MET)

The worst port paths keep 187 ps (``site_in_valid`` into the row delay) and
160 ps (``result_bus_out``).

What is open
------------

* Static drop at the worst cell is 3.1% against 0.4%.
* Hold is not repaired yet; that comes with the clock tree. Shift-mode hold on
  the chains will need the shift constraints in that repair.
* The views are written from the placed tile with ideal clocks, not yet from
  the routed one.
* The die's side follows the netlist. Once the RTL settles, pin the side from
  that synthesis, so that the top can fix its row.
