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

Routing and sign-off
--------------------

This part takes the tile from placement to a routed database, a GDS and its
views, and records the whole sign-off. You rerun it with
``make collide_tile-gds collide_tile-abstract doc/images/collide_tile_routed.png``
and ``signoff run signoff/collide_tile.toml --out build/signoff/tile_full -j 8``.
Each stage saves a database in ``build/collide_tile/``:

==============  ================================  ===========================================
Database        Script                            What the stage does
==============  ================================  ===========================================
``4_cts``       ``flow/common/cts.tcl``           port buffers, clock tree, setup and hold repair
``5_1_grt``     ``flow/common/global_route.tcl``  global route, repair on the routes
``5_2_route``   ``flow/common/detail_route.tcl``  decap and fill, detailed route, antenna check
``5_3_eco``     ``flow/collide_tile/eco.tcl``     hold ECO on the extracted routed tile
``6_final``     ``flow/common/finish.tcl``        final database, DEF, netlist, SPEF, reports
==============  ================================  ===========================================

From the clock tree on, every repair and report times the functional and the
shift mode at SS and FF in one session, so hold on the scan chains is repaired
with the functional paths. The GDS comes from ``flow/common/gds.py`` in
KLayout, and the views from the final database, one corner a session.

Clock tree
~~~~~~~~~~

The tree starts at the south clock pin, is estimated and routed on M4 to M6,
and is built from LVT buffers with its skew bounded to 30 ps and its slew
aimed at 50 ps at SS. After the tree the flow reads both constraint files
again with ``::clock_tree_built`` set, so that the port budgets count from the
built tree::

    [INFO CTS-0901]  Latency 155.9 - 175.0 ps, skew 19.1 ps, largest slew at a register 49.7 ps, wire 4550 um

Hold repair after the tree inserted 962 buffers at 891 endpoints, most of them
on scan paths in shift mode and on input ports at FF. Utilization rose from
59.4% to 62.8%.

Ports
~~~~~

The first sign-off run of the timing and layout groups failed on three faults
of the database, each of which the flow now mends:

* 160 ``rowbuf_read_data`` inputs, and six ``scan_out`` outputs driven
  straight from the lockup latches, met logic with no buffer. The tree stage
  now buffers every input port and each output that a latch or gate drives.
* The scan enable tree names each buffer and its output net alike, which
  Yosys refuses when it reads the final netlist; the power and drop checks
  could not run. The tree stage renames such nets with a ``_net`` suffix.
* DEF can only describe the placement bands as fences, which readers take as
  exclusive, so 39 cells that share the bands failed the placement check.
  The final stage drops the bands, which have done their work by then.

The functional constraints gave ``scan_out`` an output budget of zero, which
sign-off refuses. The budget is now 20% of the period. The path from the
lockup latch keeps 169 ps at TT.

Power grid
~~~~~~~~~~

The IR maps placed the worst drop at single rows of dense adder logic, within
a micron of an M5 strap. Setting the resistance of one group of layers to
zero at a time on the placed tile showed where the drop sits:

=====================================  ==========
Resistance taken out                   Worst drop
=====================================  ==========
none                                   3.07%
M1 and M2 rails                        0.36%
V2 to V4 stacks from M2 to M5          1.76%
M5, V5 and M6                          2.69%
V1                                     3.02%
=====================================  ==========

The drop sits in the M1 and M2 rails between the via stacks to M5, so the
feed points and the M6 pin shapes are not the cause; the pins already cover
every M6 strap. M2 can't be widened, since the kit's LEF notes that wide
follow rails break its rules. The M5 pairs now stand every 1.08 um instead of 2.16 um, which halves
each rail's span and doubles the stacks. On the same placed tile that took the
worst drop from 3.07% to 1.65%.

The rest of the estimate's drop comes from its default activity, which
propagates between 1 and 85 transitions a cycle onto 9,000 nets. With every
net at 0.5 transitions a cycle, the routed tile drops 0.24% with the old
pitch and 0.12% with the new one. Sign-off, at the workload's activity
(12.2 mW at TT), reads 0.12%, at clock buffers::

    drop/VDD 0.109 % (at most 0.4), 0.763 mV at clkbuf_0_core_clk (32.616, 28.89)
    drop/VSS 0.11643 % (at most 0.4), 0.815 mV at clkbuf_leaf_1__03052_ (28.242, 65.34)

Routing
~~~~~~~

Global routing ends with no gcell edge over its real tracks. About 15 edges
go one track past the 25% reserve, down the middle of the tile where the bus
enters the bus band and at the west stream pins::

    [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.

Detailed routing runs M2 to M6 for signals, with supply pins on M6, and ends
with no violation after five passes. The kit has no antenna rules.

Hold after routing
~~~~~~~~~~~~~~~~~~

Hold at FF came out at 4.8 ps after detailed routing, against 10 ps at global
routing, because the routed tree moved the port registers' clock against the
mean arrival that the input budgets count from. A scripted ECO on the
extracted routed tile pads hold back to 10 ps and routes the touched nets
again; the first ECO left 6.6 ps, because its constraints chose their
reference register before the parasitics were read. Both the ECO and the
final stage now read the constraints again after the SPEF.

Results
~~~~~~~

===============================  ==============  ==============
Figure                           Placed tile     Routed tile
===============================  ==============  ==============
Cells without fill and taps      18,486          20,964
Cell area                        2,795 um2       2,990 um2
Utilization                      59.4%           64.0%
SLVT share                       3.2%            2.9%
Setup WNS at SS (flow)           +36.5 ps        +23.4 ps
Hold at FF (flow)                not repaired    +10.2 ps
Global route overflow            not routed      0 real, 15 edges over reserve
Router violations                not routed      0
Static drop (default activity)   2.0%            2.2%
Static drop at the workload      not run         0.12%
===============================  ==============  ==============

Sign-off
~~~~~~~~

The whole run took 12 minutes on 8 jobs and ends ``SIGNOFF OPEN``: 24 checks
pass, and the three that fail stand in ``signoff/pending``. Its timing at each
corner, both modes alike:

=========  ==========  =========
Corner     Setup       Hold
=========  ==========  =========
SS         +32.3 ps    +13.5 ps
TT         +176.1 ps   +13.5 ps
FF         +196.3 ps   +10.2 ps
=========  ==========  =========

The clock reaches the registers at 152 ps on average at SS, with 23 ps of
skew, port registers within 12.6 ps of the mean (47 ps allowed) and at most
36.9 ps of clock slew at TT (60 ps allowed). DRC, LVS by trace, routing,
equivalence and the RTL comparison pass, and the bench covers 97.8% of lines
and 94.9% of branches. The first whole run failed also on the row-buffer bits
that carry no data, now listed under ``[[allow]]``, and on the six
``scan_out`` ports that now have buffers.

========  ================================================================
Check     State
========  ================================================================
gatesim   The top's bench fails from seed 3 and from all ones, on the
          synthesized netlist as on the final one, at an assertion of the
          feeder's credit counter (182 credits). The bench is being finished.
mutants   The top's bench catches 22 of 30 mutants (73.3%, 85% needed).
record    ``runs/signoff.csv`` has no row for the tile yet.
========  ================================================================

What is still open
~~~~~~~~~~~~~~~~~~

* The three checks above.
* Hold at FF keeps 10.2 ps, which is the margin that flat timing at the top
  needs; an RTL change that reruns the flow can leave it a few ps lower, so
  read the ECO's report after each run.
* ``flow/collide_tile/setup.tcl`` still sets ``strap_pitch_m5``, which the
  grid no longer reads.
* The top's sign-off configuration names the tile's Liberty files by role
  (``collide_tile_slow.lib``), while the flow writes them by corner
  (``collide_tile_ss.lib``).

Scan chains by clock-gate branch (release 1.2)
----------------------------------------------

The chains were cut by place, eight strips by x, each climbing the west half
of its strip and coming down the east half. 862 of the 3,055 steps went from
a flop behind one clock gate to a flop behind another, and at FF 643 of them
took hold padding, 652 buffers in all, against 17 on the 2,169 steps within
one branch (``scripts/hold_causes.tcl`` on release 1.1's layout). The tile's
14 branches (13 gates and the ungated core clock) reach their registers at
different times: on the release 1.2 tile their mean arrivals at SS lie from
5.8 ps ahead of the mean (``u_output_register``) to 8.5 ps behind it (the row
delay's write gate). A step between two branches meets that difference, with
the derates of the two clock paths on top.

``flow/common/scan_stitch.tcl`` now sorts the flops by branch, the branches
by their centre from west to east, snakes each branch in 10 um bands, and cuts
that sequence into eight chains of 379 or 380 flops. Each chain runs the way
that leaves the shorter wires to its ports, and ends in its lockup latch as
before. The chains change branch 13 times in all.

=======================================  ===============  ===============
Figure (final layout)                    Release 1.1      Release 1.2
=======================================  ===============  ===============
Scan steps between gate branches         862              13
Hold buffers on scan steps               677              53
Hold buffers in all                      1,671            932
Cells without fillers and taps           21,162           20,273
Setup, SS (sign-off)                     +26.4 ps         +27.4 ps
Hold, FF (sign-off)                      +9.7 ps          +10.8 ps
Workload power (sign-off)                13.97 mW         13.82 mW
=======================================  ===============  ===============

The scan shift of every chain passes (``make scan-shift-tile``), and so does
the tile's whole sign-off. The hold buffers that remain sit mostly on the
site stream's ports (224 on ``site_in_data`` and 306 before
``site_out_data``), whose neighbour budgets count from the mean clock arrival.
An early tap for the site inputs' registers halved the first group but moved
as many buffers elsewhere (``README.rst``), so it was left out.
