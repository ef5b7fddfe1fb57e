Abacus-LBM top runs
===================

This record follows the top from its first floorplan to a placed top that
meets its clocks and leaves global routing with little overflow. You rerun it
with ``make abacus_lbm-place``, ``make abacus_lbm-check`` and
``make abacus_lbm-image``; reports are in ``build/abacus_lbm/reports/`` and logs
in ``build/abacus_lbm/logs/``. Timing is at SS (0.63 V, 100 C) with ideal
clocks, from ``constraints/abacus_lbm_func.sdc``: 30 ps of setup uncertainty,
5% derates on cells and nets, 10% on the row-buffer macros, scan flops and
clock gates in. Congestion is that of a trial global route after placement,
with 30% of each layer held back, counted as the gcell edges whose demand
exceeds the whole layer; the placement stage prints that count.

The first runs used a stand-in for the tile. The RTL of the top changed between
runs, so cell counts move a little from row to row.

Power estimate and mesh
-----------------------

The estimate runs on the netlists at TT before the grid is drawn: the tile at
18,094 cells and 10.9 mW, the top's own logic at 9,540 cells and 8.2 mW, with
data nets switching in a fifth of the cycles, a micron of wire on each net and
a clock tree at twice the flops' clock pins. The tile's netlist is 9,000 cells
under its budget and will grow, so each part's power a cell is taken at the
larger of its cells and its budget, 233,000 cells in all. A factor of 1.25
covers glitches, and the 27 macros add 40.5 mW::

    tile netlist 18094 cells, 10.89 mW; at 27000 cells 16.25 mW
    top netlist 9540 cells, 8.21 mW; at 17000 cells 14.64 mW
    logic 233000 cells, 144.6 mW, 0.621 uW a cell
    estimate 1.25 x 144.6 mW + 27 x 1.5 mW = 221.3 mW
    die 604.4 x 97.2 um, 0.0587 mm2, 3.77 W/mm2, 316 mA

The first estimate took the netlists' 154,253 cells with a factor of 1.5
(183.7 mW) and chose 1.2 um straps, which would not hold the budgets' cells.

The mesh is solved strap by strap for each rail, fed by 16 um bumps at 50 um
for each rail, against 1.0% of the supply (7.0 mV), which leaves 0.6% of the
top's 1.6% for vias and lower layers:

==========  ==========  =============  ==========
Strap       Pitch a     Share of       Worst drop
width       rail        M8 and M9      on the mesh
==========  ==========  =============  ==========
0.8 um      10.8 um     15%            41.7 mV
2.0 um      10.8 um     37%            16.7 mV
0.8 um      5.4 um      30%            12.6 mV
1.2 um      5.4 um      44%            8.4 mV
**1.6 um**  **5.4 um**  **59%**        **6.3 mV**
2.0 um      5.4 um      74%            5.0 mV
==========  ==========  =============  ==========

The first choice put the bumps of the two rails in rows offset by half a pitch.
A rail then reached the die's end 50 um from its last bump, and VSS dropped
twice as much as VDD; the rails now share the rows and alternate every 25 um,
centred on the die. The drop is a model of the mesh only; no static IR analysis
has run.

Free area and utilization
-------------------------

The outline comes from 52% of the synthesized cells with scan flops
(1,644 um2), which asks for 3,162 um2 of free area. The die came out at
604.368 x 97.200 um with 7,958 um2 free (7,824 um2 in rows). At the first
placement the top's cells take 2,177 um2, 27.8% of the rows; by the
synthesized netlist it is 20.7%::

    pass  utilization 27.8%: 2177 um2 of the top's cells in 7824 um2 of rows, die 604.37 x 97.20 um
    note  under the 52% target

The target is out of reach. The tiles block M1 to M6 and the top's M7 runs
north and south, so all horizontal wiring lies in the strip, the macro rows
and the columns, and those were sized by congestion, not by cells. The strip
(1,852 um2 of rows) holds 22% cells, the rows below the macro rows (1,435 um2)
23%, the pockets above the first five tiles (1,529 um2) 7%. With the strip at
2.16 um and two rows below each macro row the die reached 51% at placement, but
a fifth of it overflowed in global routing. An east column at the larger of its
two needs rather than their sum (15.0 um, not 23.2 um) reached 37.4%, but
repair then added 430 um2 of buffers to the crowded writer, for the same
overflow and 5 ps less slack, so the sum stands.

Runs
----

=====================================================  =========  =========  ======  ===========
Run                                                    WNS        TNS        Cells   Overflow
=====================================================  =========  =========  ======  ===========
Stand-in tile 77.76 um, strip 2.16 um                  +8.3 ps    0          13,713  none
Tile view from its placement, clock through no tree    -1,373 ps  -244 ns    28,910  not judged
Tile view with an ideal clock                          -258 ps    -9.4 ns    22,325  not judged
False path to scan_out, block-to-block nets kept       -46.8 ps   -607 ps    18,389  not judged
East column holds the writer's share                   +54.3 ps   0          16,746  22% of die
Strip 4.32 um, columns for the stream, pins packed     +63.2 ps   0          15,935  16% of die
Soft blockage in the strip, M4-M8 macro stacks         -119.5 ps  -215 ps    16,798  5% of die
Strip open at the AHB-Lite pins                        +59.1 ps   0          16,067  4% of die
Writer's macros east of the tiles' macros              +65.8 ps   0          15,468  3% of die
Tile's own abstract, 2 rows below each macro row       +54.7 ps   0          16,693  7,763 edges
4 rows below each macro row                            +58.1 ps   0          16,724  296 edges
Vias above M5 at a 0.114 um cut pitch                  +56.6 ps   0          17,013  358 edges
Mesh for 233,000 cells, 1.6 um straps                  +59.6 ps   0          16,727  267 edges
=====================================================  =========  =========  ======  ===========

Overflow is the share of the die that the trial route reports over capacity,
and from the tile's own abstract on the count of gcell edges whose demand
exceeds the whole layer. The first run's route left every edge with free
tracks.

*Stand-in tile.* The first tile view built from the tile's placement timed
its clock through the unbuilt tree, 1.26 ns late, so every tile arc was
600 ps too long and repair buffered the whole top. With an ideal clock the
view matched the tile's budgets.

*Scan outputs and block-to-block nets.* Eight paths ran from the last tile's
lockup latches, which open on the falling edge, to ``scan_out`` with its 377 ps
budget; no layout meets that. In functional operation the tester does not read
``scan_out``, so the functional constraints now false-path it and shift mode
times it. Repair also hung 6,800 buffers on the two-micron wires between
tiles and macros and placed them in the pockets, 35 um away; those 6,431
nets are now kept whole.

*The writer.* Its read data pulled the writer's registers towards its macros
above the middle tiles, where no rows are, and its output registers along the
strip, 450 um from the rest::

    u_writer.u_packer.m_axis_tdata*  256  x  89.0  578.9  584.4
    Endpoint: u_writer.u_packer.partial[177]$_SDFF_PP0_   -40.5 ps

The east column now takes the writer's whole share at 52%, which took the
worst path to +54 ps.

*Congestion.* The trial route then overflowed in the strip (36,000 tracks)
and in the west column, where the feeder's 152 site wires run down to the first
tile. The strip went to 4.32 um, each column to at least the width that the
site stream needs on half of M5's and M7's tracks, and the stream pins to the
ends, 0.096 um apart. Logic still crowded the strip, so it carries a soft
blockage, which moved the configuration away from the AHB-Lite pins and broke
the combinational path to HREADYOUT by 119 ps; the strip stays open 40 um each
side of those pins. The rows below the macro rows finally took the overflow of
the writer's 430 wires to its macros, which cross into the east column over
the macro rows:

=====================  ==========  ============  ======================
Rows below macro row   Free area   Utilization,  Edges over the layer
                                   synthesized
=====================  ==========  ============  ======================
2                      7,347 um2   22.4%         7,763 (6,014 at the
                                                 macros)
3                      7,674 um2   21.4%         6,516
4                      7,958 um2   20.7%         296 (236 in the strip)
=====================  ==========  ============  ======================

Worst paths
-----------

The worst path ends in the feeder's control, and the fabric side's worst is
the combinational path from the AHB-Lite inputs to HREADYOUT, which the
strip's opening at those pins keeps short::

    u_feeder.leaves_beat$_SDFFE_PP0P_/D    884.1  824.5   59.6 (MET)
    ahb_readyout (output)                 1345.0 1277.1   67.9 (MET)
    u_core_reset.u_sync.stage1$_DFF_P_/D   440.5   11.9  428.6 (MET)

The tiles' views are ideal-clock models, so the tile-to-tile and tile-to-macro
paths have no clock skew in them yet.

Check of the floorplan
----------------------

``scripts/check_top_floorplan.tcl`` passes on the placed top. On a copy of
the DEF with one macro turned back to R0, which also pushes it 13.6 um over the
north edge and onto its neighbours' cells, it exits with 1::

    MISS  macros turned R90, pin edge south
    MISS  second row -13.566 um from the north edge
    MISS  _16926_ stands in a halo
    MISS  no cell in a halo
    FAIL: 8 misses

Sign-off's early run on the placed DEF (``signoff run signoff/abacus_lbm.toml
--early build/abacus_lbm/3_place.def``) passes its checks of the constraints,
the exceptions and the taps. It finds no Liberty for the tile under the name
that ``signoff/abacus_lbm.toml`` gives, so paths through the tiles were not
judged there.

Clock tree, routing and the first sign-off
------------------------------------------

These runs took the top from its placement to GDS on the routed tile's views
(``make abacus_lbm-gds abacus_lbm-report``). Timing after the tree is
propagated, at SS for setup and FF for hold, both modes.

=====================================================  ===========  ==========  ==============================  ===========
Run                                                    After tree   Global      Detailed route                  Extraction
                                                                    route
=====================================================  ===========  ==========  ==============================  ===========
First route, router's own way into the macro pins      -106.4 ps    -45.0 ps    10,786 markers, 254 shorts      refused
M4 stubs into the macro pins, routed wire              -52.9 ps     +2.6 ps     10,126 markers, 5 shorts        refused
Stubs as fixed wire, run figures copied locally        +6.0 ps      +3.7 ps     5,598 stub markers x 2          done
Stub via turned, port buffers kept, bumps at 40 um     -5.4 ps      -5.4 ps     604 more at the pins, ECO       refused
                                                                                shorts
Kit via again, AHB-Lite port buffers BUFx4f            +3.1 ps      +4.3 ps     5,598 stub markers x 2, ECO     done
                                                                                adds 12
ECO gives rebuilt nets their stubs again               +3.1 ps      +4.3 ps     5,625 stub markers x 2          done
=====================================================  ===========  ==========  ==============================  ===========

*Macro pins.* The row-buffer macro's pins are 24 nm squares on its long edge,
drawn to be entered along M4, with the macro's own M4 straps 24 nm past the
pin edge. Turned R90 they face south. A via inside a pin puts the kit VIA45's
M4 enclosure within the corner spacing of those straps, and the router's
markers all stood at the two macro rows' pin edges (y = 77.2 and 88.8 um)::

    Corner Spacing  net:VDD net:net57  (16.739, 77.208) - (16.776, 77.232) on M4
    Metal Spacing   net:net57 net:net58  (16.644, 77.184) - (16.655, 77.208) on M4
    10786 violations are left after 7 rounds

A stub from each pin 48 nm down to a VIA45 is the access that the pin was
drawn for, turned with the macro. As routed wire the router moved it and
still left five shorts. As fixed wire the router closes everything else, and
what stays is one pair of markers at every stub, Rect Only and
RightWayOnGridOnly on M4, since M4 allows horizontal rectangles on its tracks
only. A via with its M4 enclosure along the stub only moved the markers to
the router's own wires beside it. The hold ECO rebuilds some macro nets, so it
draws their stubs again before its route. The class is open in
``signoff/pending``; it closes only with the macros facing their pins along
M4, which changes the plan's macro rows.

*Placement of the feeder and the writer.* After the tree the worst path ran
from tile 7's ``site_out_valid`` to the writer's entry clock gate, 48 ps short.
Fourteen repeaters carried it 300 um west to the keep logic, which placement
had put beside the run control in the middle of the die for the seven bits of
the last kept column, and back::

    g_tile[7].u_tile/site_out_valid (collide_tile)        555.3
    rebuffer14035/Y (BUFx4f_ASAP7_75t_SL)   at x 314.6     912.3
    _16852_/Y (AO32x2_ASAP7_75t_SL)         at x 294.6    1002.1
    u_writer.u_entry_gate.u_icg/ENA         at x 531.4    1124.7  -48.1 (VIOLATED)

The feeder showed the same from ``s_axis_tvalid`` (-16.7 ps). Fences for the
two units failed legalization (22,100 sites short), because this placer keeps
all other cells out of a fence. The feeder and the writer now copy the run's
figures into registers of their own, which cleared both paths.

*Port buffers.* Setup repair took the input buffers off four AHB-Lite data
ports, which sign-off's ``electrical`` check refuses. The port buffers are now
kept through repair, and those of the AHB-Lite ports are BUFx4f, because the
path from HWDATA to HRESP has 220 ps within the cycle.

*Hold.* The first extracted top met hold at FF by 3.8 ps in the flow's report
and missed by 2.3 ps in sign-off, on three scan paths between the top's own
flops. A hold ECO on the routed database (``flow/abacus_lbm/eco.tcl``) now
pads hold to 10 ps and routes the touched nets again.

*Static IR.* Each row below is a layout of its own, judged by sign-off's
``ir`` check (``--only power,ir``) on that layout's own feed points.

=====================================================  =======  =======  ==============
Grid                                                   VDD      VSS      Worst place
=====================================================  =======  =======  ==============
Two bump rows at 50 um                                 2.69%    5.35%    pocket between
                                                                         macro rows
Bumps at 40 um, three rows                             5.52%    4.26%    rows between
                                                                         macro rows
M8 across the tiles, rows between macro rows out       1.94%    4.81%    die's SW corner
Bottom row out, M5 to M8 stacks five cuts tall         1.94%    2.33%    second-row
                                                                         macros
M8 straps 2.0 um                                       1.72%    2.10%    second-row
                                                                         macros
Macro stacks four cuts tall, V6 pitch 0.34 um          1.46%    1.83%    writer's macros
=====================================================  =======  =======  ==============

Three faults of the grid were behind the first figures. pdngen stops the core
grid's M8 straps at every block with a grid of its own, so M8 ran east and
west only in the strip and the macro rows, and the M9 straps alone fed the
rest. The four rows between the two macro rows had no M5 straps (pdngen
reports them as remaining channels), and 50 um of them at the writer's macros
dropped 38.5 mV. The bottom row's ground rail lies on the die's edge, where no
via reaches it, and the feeder's cells at the south-west corner dropped
34 mV::

    VDD  clock_macro_u_writer_g_buffer_1__u_buffer_u_macro  (481.572, 87.750)  0.661537 V
    VSS  hold11880                                           (0.297, 0.000)     0.034 V
    [WARNING PDN-0178] Remaining channel (29.5200, 86.3720) - (66.3600, 87.9720) on M5 for nets: VDD

The M8 straps now lie midway between the tiles' M6 strap pairs, where they
cross the tiles clear of the tiles' via stacks, and the floorplan draws them
across the whole die and joins them to every M9 strap of their rail. The rows
between the macro rows and the bottom row are taken out. M8 straps in the
tiles' own grid were tried first; they lined up with the core's but stopped
2.2 um inside each tile and did not join. A pair of M8 straps in the strip
cut the strip's M6 and M7 tracks with its stacks and took global routing to
-76.5 ps, so it was dropped.

*DRC of the grid.* The top's first whole run found two rules of the grid
broken. M6.W.2 (547 M6 pads over 640 nm tall) came from M5 to M8 stacks as
tall as the 1.2 um M8 straps; they now stop at five cuts. V6.S.1-2-3 (850 cuts
under 45 nm apart) came from the tiles' wide M6 straps, whose V6 cuts are
288 nm long and stood 322 nm apart; they now stand 340 nm apart.

*Setup into the scan chains.* With the last grid the top missed setup by
10.0 ps at SS from ``scan_in[7]`` into the first flop of its chain, so the
ECO stage now repairs setup on the routed wires before it pads hold.

*Whole sign-off.* The last whole run (``signoff run signoff/abacus_lbm.toml
--record``, on the layout of commit ``98ccb0c``) ends OPEN, and its figures are
in ``runs/signoff.csv``::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.010192 ns, scan_in[7] to u_config.u_status_sync.stage1[1]$_SDFF_PP0_/SI
    OPEN  routing      5 of 7 items passed
          fail rules/Lef58Enclosure/M4: 22
          fail rules/Rect_Only/M4: 16875
    OPEN  ir           1 of 2 items passed
          fail drop/VSS: 1.8271 % (at most 1.6), 12.8 mV at u_writer.g_buffer[1].u_buffer.u_macro
    OPEN  drc          3 of 6 items passed
          fail rule/M4.AUX.3: 4513, rule/M4.W.3: 4513, rule/M4.W.5: 4513 (the stubs)
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN abacus_lbm (not signed off): 25 passed; open: routing, ir, drc, slack

The run before the grid's fixes (commit ``bc58ac2``) had the same routing
markers, 5.5% of static drop, and DRC's M6.W.2 (547) and V6.S.1-2-3 (850),
which the grid's fixes cleared, with setup met by 3.9 ps.

Second floorplan: upright macros in one row
--------------------------------------------

The plan was changed after the first full pass (``doc/design_review.rst``,
D1 to D4): the 27 macros stand upright (R0 or MY) in one row along the north
edge, each tile's three above its pins and the writer's three mirrored in the
east half of the last tile's span, with the writer's logic over a widened east
margin. The runs below took it from floorplan to a routed layout. They ran on
the top's netlist of the first full pass until the registered AHB-Lite front
end landed, and on the new RTL from the run marked so.

=====================================================  ==================  ===========  ==============  =============================
Run                                                    Die (um)            Placement    Global route    Detailed route
=====================================================  ==================  ===========  ==============  =============================
A: margins on half of M5 and M7, 4 rows under band     610.416 x 110.970   26 edges     no overflow     9,145 violations, 8,816 at
                                                                                                        the macros' pins
A, macros moved 24 nm so that no M5 track crosses a    same                same         same            502 after 20 rounds: 136 V8
pin                                                                                                     cut shorts, 350 at the pins
B: margins on 70% of the tracks, 2 rows under band     603.504 x 110.430   44 edges     no overflow     not run
C: as B with a strip of 2.16 um                        603.504 x 108.270   2,056 edges  not run         not run
B with M5 barred at the pin edges, whole M8-M9 vias,   603.504 x 110.430   9 edges      no overflow     no violation
the strip's straps moved apart
B, new RTL, stream pins 0.096 um apart                 603.504 x 110.430   391 edges    failed          not run
                                                                                        (GRT-0116)
B, new RTL, stream pins 0.048 um apart                 603.504 x 110.430   8 edges      no overflow     18 at the west corner of the
                                                                                                        strip
B, new RTL, west margin 14 um                          605.232 x 110.430   9 edges      no overflow     one short, closed by a second
                                                                                                        pass; ECO clean
=====================================================  ==================  ===========  ==============  =============================

*Macro pins.* Upright, every pin faces west (R0) or east (MY) and is entered
along M4, its preferred direction. The first route still left 8,816 markers
at the pins, because the router dropped a via from M5 onto each pin and the
via's M4 enclosure reached into the macro's own rails 24 nm past the pin::

    Short  net:_09185_ net:VSS  (25.320, 81.840) - (25.356, 81.864) on M4
    + ROUTED M4 ( 25308 81852 ) RECT ( 11 -12 48 12 )  ...  NEW M4 ( 25308 81852 ) VIA45

Moving the macros so that no M5 track crosses a pin cut them to about 350.
An M5 obstruction from 0.15 um outside each pin edge to 0.1 um inside it
leaves only entry along M4 from outside the macro, and the route then had no
marker at any pin. No stub or fixed wire is drawn.

*Supply shapes.* The other markers were the grid's own. Where the core grid's
M9 straps end at a tile grid's edge, pdngen left a partial M8-M9 via beside
the whole one that the floorplan adds at each crossing (136 V8 cut shorts);
the floorplan now replaces the partial one. In the strip pdngen adds one M8
strap for each rail 60 nm apart (5 M8 spacing markers); the floorplan moves
each 0.4 um away from the other with its vias and fill. The straps also ran
9 to 23 nm past the die, which the hand-off's LEF would show, so they are
clipped to the die, and the top row, whose rail lies on the die's edge, is
taken out as the bottom row was.

*Outline.* A, B and C are the three arrangements of the floorplan document. B
is the smallest that routes; C's strip overflowed at placement. With the new
RTL the stream pins at 0.096 um stood wider than B's margins, and the wires
of the pins beyond them ran along the strip into it, where global routing
failed. On every M5 track the pins fit under the margins. The last 18
violations then stood where the west margin meets the strip, under the first
tile's configuration pins beside the feeder's input buffers, and a west
margin of 14 um cleared them. A second routing pass closes a route that stops
with a few violations left.

*Cells.* One tie cell now holds each macro's 64 write-mask pins, where a tie
for each pin had cost 1,728 cells (``abacus_lbm_cells.rst``).

*Static drop.* The last routed trial (commit ``3abcfcf`` flow, before the
grid change below) met setup by 15.2 ps at SS and hold by 7.4 ps at FF, and
sign-off's routing, slack, electrical and clocks checks passed. Static drop
failed at the band::

    fail drop/VDD: 2.0481 % (at most 1.6), 14.3 mV at u_writer.g_buffer[0].u_buffer.u_macro (557.756, 93.6)
    fail drop/VSS: 1.8833 % (at most 1.6), 13.2 mV at g_tile[7].g_buffer[2].u_buffer.u_macro (534.7, 93.216)

Sign-off's own solver script, run again on that layout with every M9 shape
as a source, left 7.2 mV at every macro and 4.4 mV at the worst cell, so
about half the drop was in the mesh and half below it. Each macro's current
is taken at its centre, a micron of M4 rail from the nearest M5 strap pair.
With bumps 30 um apart the same layout gave 1.38% (VDD) and 1.50% (VSS), the
worst at macros again. The grid now has bumps 30 um apart in four rows and a
strap pair on each macro's centre line.

===========================  ===========  ===========
Worst static drop, by        VDD          VSS
region, 40 um bumps
===========================  ===========  ===========
Band, west to east           10.7-11.3    10.1-10.8
                             mV           mV
Band at the last tile        14.3 mV      13.2 mV
Tiles                        4.4-7.6 mV   5.3-6.8 mV
Strip                        1.2-3.3 mV   1.2-6.4 mV
===========================  ===========  ===========

*Clock-path transition.* On the same layout the worst clock-path slew was
85.2 ps at SS, at the input of the buffer that climbs over the last tile to
its macros, within 94 ps.

Final layout and the release run
--------------------------------

The whole sign-off of the layout built from commit ``bfa95c7`` onward (bumps
30 um apart, strap pairs on the macros' centre lines, the new scan order) ended
FAIL on four counts, which the last changes address:

==============================================  ==============================  ==========================================
Sign-off report line                            Cause                           Fix
==============================================  ==============================  ==========================================
``fail drop/VSS: 1.7146 %``                     stacks of the macro grid; with  M5 strap pairs every 1.08 um over the
                                                the mesh ideal 8.2 mV remained  macros (4.9 mV in the same trial)
``fail setup/func/SS: -0.008245 ns``            sign-off's extraction reads     ECO setup margin 12 ps
                                                about 9 ps worse than the flow
``fail hold/func/FF: -0.001833 ns``             the same, feeder to tile 0      hold margins of 14 and 20 ps overflowed
                                                                                the strip; left at 10 ps
own check: fabric clock-path slew 218.3 ps      16 registers of HRDATA[31:16],  each register with a tied input placed
                                                tied low, placed at the die's   beside its port
                                                far ends
==============================================  ==============================  ==========================================

The release run then built everything from a clean clone of commit
``1cefc78``. Its ECO ran ``repair_design`` on the routed wires, which found
992 "long wires", put 2,198 buffers on 1,034 nets and left the configuration
paths into tile 1 230 ps past the clock at SS::

    stage 5_3_eco: repair_design inserted 2198 buffers in 1034 nets
    stage 6_final func_SS: setup -230.5 ps, hold 30.8 ps
    fail setup/func/SS: -0.1665 ns, u_run_control.run_rho_in[14]$_DFF_P_/QN to g_tile[1].u_tile/cfg_rho_in[14]

Trials of the ECO alone on that clone's routed database gave +66.6 ps without
``repair_design`` and -212.5 ps with it after a first setup repair. The ECO
now gives the drivers of the nets over the slew limit the strongest buffer of
their kind instead, and the clone was updated to commit ``d371639`` and
``make signoff`` run again; make rebuilt the top from its ECO stage on, as
its stamps require, and ran every sign-off step again (``release.rst``).

======================================  ============================  ============================
Figure                                  Release run, first            Release run, after the ECO
                                        (``1cefc78``)                 fix (``d371639``)
======================================  ============================  ============================
Setup, SS                               -166.5 ps (sign-off)          +94.6 ps (sign-off)
Hold, FF                                not reached                   +4.4 ps (sign-off)
Static drop                             not reached                   0.96% VDD, 1.02% VSS
Slew over the limit, SS                 19 pins, worst 490.6 ps       23 pins, worst 571.5 ps
Routing, LVS                            clean                         clean
DRC                                     not reached                   2 markers, V0.M1.AUX.3
Power                                   not reached                   319.3 mW
Cells of the top (final)                not counted                   19,708 logic cells, 2,690 um2
Clock-path transition                   not reached                   102.0 ps at one pin
======================================  ============================  ============================

Slew, the last DRC markers and the clock climb
----------------------------------------------

Three misses of the release run remained after it. Each was traced on the
release layout (``release.rst``) before any run, then fixed at its cause.

*Slew.* The nets over the limit were long nets with their driver at the wrong
end of the die. The worst, 571.5 ps at ``_19075_/B1``, was a buffer at (20.0,
1.1) um in the strip's west corner driving 315 um of wire to the
configuration block at (235.6, 77.8) um. It carried an address bit of the
AHB-Lite decoder, whose cells stood beside that buffer, 225 um from their own
pins at x = 233 to 296 um. The decoder's history through the saved stages::

    stage          _22699_ at (um)
    3_1_global     (235.9, 2.3)     beside its pins, as global placement left it
    3_3_repair     (164.9, 1.1)     after setup repair
    4_cts          (17.9, 0.3)      after setup repair behind the tree

The legalizer moves no cell that far (40 um at most in that stage), so the
moves came from setup repair's own placement steps. Runs of the placement
stage alone on the release database showed that turning off cell moves, cone
rebuilding or pin swaps still moved the decoder, and that turning off
buffering or buffer removal kept it in place. A flow with buffer removal off
kept the decoder at its pins but failed elsewhere: repair_design's chain of 16
buffers on the scan input of chain 0 stayed, setup missed by 34 ps behind the
tree, and hold repair was taken back with it. With buffer removal on again the
strip overflowed at its west corner (142% of what detailed routing can fill),
and a strip of 5.40 um, which cured that, showed the cause: the tiles' clock
leaves, which the tree puts under each tile's clock pin, stood at x = 16.6 and
587.1 um for tiles 0 and 7 (pins at 52.1 and 554.1 um), just outside the two
ends of the strip's soft blockage, and the decoder had gone to its west end.
Repair's placement steps keep cells out of a soft blockage, and the strip's
blockage, meant for global placement only, was still in place. The placement
stage now removes it after global placement. On the release 1.1 layout the
decoder stands at (235.9, 1.6) um and every clock leaf under its tile's pin,
and the flow's own report after the ECO has no net over the limit.

The scan enable's root net, from its port to the eight upper buffers of its
tree, read 912.9 ps on a layout of that series: both modes hold ``scan_en``
constant, so repair sees no transition on its tree, and a net that a port
drives gets no wire estimate. The placement stage now puts a buffer at the
port and lets ``scan_en`` switch for ``repair_design`` alone. The global-route
stage runs ``repair_design`` before setup repair, as the placement stage does.

*DRC.* Both V0.M1.AUX.3 markers sat inside a cell (``_17487_``, OAI22x1, and
``_16750_``, OR2x2), where the router had drawn M1 wires on both sides of a
contact within the pin. The merged M1 was wider than the contact, which the
rule forbids. The tile routes from M2 up and has no such marker, and the top
now does the same; its detailed route takes under a minute.

*Clock climb.* The climb buffer of the last tile read 102.8 ps at its input
(signoff's parasitics). Each climb hung on its branch buffer with the tile
leaves, 273 um of wire on one BUFx12f, and the last tile's upper buffer had
been placed 34 um east of its tile's clock pin, past the writer's macros,
because the rows between the halos of the packed macros there are under a
micron wide. Each climb now has a driver of its own beside the tile's leaf,
the writer's three macros a climb of their own, and the last tile's upper
buffer stands in the gap west of its macros. Trials on the way:

=============================================  ==========================================
Climb arrangement                              Result after the tree or at the ECO
=============================================  ==========================================
Driver fed ahead of the branch buffer          quarter nets loaded: 106.9 ps at one
                                               climb driver, 100.8 ps at a branch buffer
No upper buffer, climb to the macro buffers    131 ps at the last tile's macro buffers
Driver behind the branch buffer, one climb     last tile's macros 24 to 37 ps ahead of
for all six macros of the last tile            the tile's registers, hold -2.1 ps (FF)
Final                                          every group 47 to 57 ps ahead, worst
                                               clock-path slew 66.3 ps (SS)
=============================================  ==========================================

A delay buffer in the macros' balancing loop takes about 20 ps, more than the
tolerance of 8 ps either side, so one that overshoots the lead is now taken out
again.

*Strip height.* With the blockage still in place, a strip of 5.40 um removed
the corner's overflow (2 overflowing tracks). Once the blockage was removed,
the strip of 4.32 um routed with the same figure (tightest area 119%, in the
band at the writer), so the outline stays as it was.

Partial sign-off of that layout (slack, electrical, routing, LVS, clocks, IR)
before the release run::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    figures: period_ns=0.943 setup_slack_ns=0.050428 hold_slack_ns=0.011087

The release run of commit ``32a94bf`` (``release.rst``) then built both
levels from a clean checkout and ran every sign-off step and own check:

======================================  ================================  ================================
Figure                                  Release 1.0 (``d371639``)         Release 1.1 (``32a94bf``)
======================================  ================================  ================================
Top verdict                             SIGNOFF FAIL                      SIGNOFF OPEN (goals only)
Setup, SS                               +94.6 ps                          +50.4 ps
Hold, FF                                +4.4 ps                           +11.1 ps
Slew over the limit, SS                 23 pins, worst 571.5 ps           none
DRC                                     2 markers, V0.M1.AUX.3            none (3 of 3 items)
Clock-path transition                   102.0 ps at one pin               66.3 ps at worst
Skew, SS / FF                           92.2 / 55.2 ps                    90.5 / 52.8 ps
Static drop, VDD / VSS                  0.96% / 1.02%                     0.96% / 1.02%
Power                                   319.3 mW                          319.4 mW
Cells of the top (final)                19,708 logic cells, 2,690 um2     20,529 logic cells, 2,700 um2
Wire                                    326,525 um                        263,757 um
Top utilization                         16.9%                             17.0%
======================================  ================================  ================================

Buffers the function does not need
----------------------------------

The cell-class record of release 1.1 (``abacus_lbm_cells.rst``) showed that
half of the top's 20,529 cells were hold, repair and port buffers, and that
each tile carried 1,671 hold buffers among its 21,162 cells. Release 1.2 takes
out those whose cause could be named, without a change to the RTL, the
constraints or a margin. Each change was tried on the release 1.1 netlists,
one level at a time, before the release run. The rows in ``README.rst`` give
every trial, the rejected ones included.

*Scan steps across clock-gate branches.* Both stitch scripts cut the chains
by place, so a chain stepped from a flop behind one gate to a flop behind
another more than a thousand times at the top and 862 times in the tile. At
FF nearly every such step took hold padding, 1,047 buffers at the top and 652
in each tile. One path of the release 1.1 sign-off at FF shows it, with 28 ps
between the two clocks once the derates are applied (the functional mode
times the scan inputs too)::

    u_feeder.g_slot[0].beat[13]$_DFF_P_/CLK   0.1859   launch, slot 0's branch
    u_feeder.g_slot[1].beat[13]$_DFF_P_/CLK   0.2139   capture, slot 1's branch
                                              0.0111   slack (MET), one hold buffer

The flops are now sorted by branch, the branches west to east, each branch
snaked on its own, and the sequence is cut into the eight chains. The top's
chains change branch 2 to 5 times each and the tile's 13 times in all; the
heads, tails, synchronizer pairs and the fabric segment with its lockup
latches stay as they were.

*The read stream's input registers.* The port budgets count from the mean
clock arrival over the top's registers, whose reference pin at FF took its
clock at 191.0 ps on the early edge, while the slot registers that take
``s_axis_tdata`` took theirs at 216.0 ps on the late one. With the uncertainty
and the flow's 10 ps margin each bit wanted about 47 ps of delay, and 1,028
hold buffers padded the 256 bits. The slot registers' three gates now hang on
a buffer midway between them and the node ``clknet_2_0_0_core_clk`` of the
register tree, which gives the 768 registers a lead of 28 ps over the mean at
SS. The registers that they feed had 37.6 ps of hold slack at FF, and a
register on a port path may stand 47 ps off the mean, so neither binds. The
first placement of the tap buffer, beside the gates, left 105 ps of
transition at its input, and one beside the node's driver reached the lead
only from the root, where the tree's balance then cost 800 more hold buffers.

*Outputs buffered twice.* The clock tree stage puts a buffer on every port,
in series with the buffers that placement has already put on 556 outputs
(tile 7's bus and the write stream). Buffered before global placement, so
that placement's own repair counted them, the ports took out the 480
placement buffers between tile 7's bus outputs and their port buffers. But
the placement changed with them: the writer's write data into its macros
took 344 slew buffers at global routing against 28, the register tree came
out 45 ps later, and the top ended with 20,058 cells against 18,923 with the
ports buffered after the tree as before. A second trial kept the ports
buffered after the tree but let an output that placement had already
buffered keep that buffer as its port buffer: 528 outputs did, and 528 port
buffers went, but the tree built on that netlist came out 47 ps apart from
the tiles, and its balance and hold repair cost 653 more hold buffers. The
ports are buffered after the tree, as in release 1.1, and the 556 outputs
keep two buffers in series.

*Tried and left.* A repeater under each tile's configuration pins, chained
outwards from the run control, kept 770 repair buffers on the 60 nets beside
its 480 repeaters, against 896 without them: the wires between the pins are
longer than the length that repair allows, so the nets need buffers in any
topology, and their number follows the pins' 502 um spread. Hold repair with
the kit's delay cells put one cell on each padded net as buffers do (905
against 932 in the tile). Taking the writer's macros from the trunk one level
up gave them 3.6 ps more lead and made tiles 4 to 7 11 ps later. An early tap
for the tile's site inputs halved their hold buffers (224 to 112) but moved
the rest by as many.

The release run of commit ``2be8081`` (``release.rst``) built both levels
with the chains by branch and the early tap, the ports buffered after the
tree:

======================================  ================================  ================================
Figure                                  Release 1.1 (``32a94bf``)         Release 1.2 (``2be8081``)
======================================  ================================  ================================
Top verdict                             SIGNOFF OPEN (goals only)         SIGNOFF OPEN (goals only)
Setup, SS                               +50.4 ps                          +25.6 ps
Hold, FF                                +11.1 ps                          +10.5 ps
Flat design, setup SS / hold FF         +20.7 / +10.0 ps                  +8.1 / +11.2 ps
Tile pairs, worst setup SS / hold FF    480.5 / 46.0 ps                   477.8 / 37.2 ps
Skew, SS / FF                           90.5 / 52.8 ps                    93.3 / 53.9 ps
Clock-path transition                   66.3 ps at worst                  68.0 ps at worst
Static drop, VDD / VSS                  0.96% / 1.02%                     0.96% / 1.02%
Power                                   319.4 mW                          317.9 mW
Cells of the top (final)                20,529 logic cells, 2,700 um2     18,923 logic cells, 2,553 um2
Repair, hold and port buffers           4,677, 4,393, 1,036               4,532, 2,943, 1,036
Wire                                    263,757 um                        258,211 um
Top utilization                         17.0%                             16.0%
======================================  ================================  ================================

The top's setup margin at SS fell from 50.4 to 25.6 ps. The worst paths now
run from the ``s_axis_tvalid`` port, with its 377 ps budget, into the feeder's
strip counter (``u_feeder.in_strip[8]``, then bits 14, 6 and 5), next to the
writer's entry gate at 28.4 ps. The register tree of this placement came out
about 45 ps earlier than release 1.1's, and the budget counts from its mean. The tile-to-tile paths lost up to 9 ps of
hold margin at FF and still keep 37 ps, and no tile budget was changed.

What is open
------------

* The top's utilization (16.0%) and the die-area goal (67,074 um2 against
  54,300 um2), which no arrangement with the macros upright along the north
  edge can reach (``doc/floorplan.rst``).
* The top's repair, hold and port buffers, 8,511 against the 6,500 aimed at
  for release 1.2. The groups that remain and what limits each are in
  ``abacus_lbm_cells.rst``.
