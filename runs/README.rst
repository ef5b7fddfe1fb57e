Runs
====

Each row is a run that decided something, failed ones included. The records
beside this file (``collide_tile.rst``, ``abacus_lbm.rst``) give the failing
paths or report lines, the cause and the fix. Timing is at SS with 5% derates
and 30 ps of setup uncertainty. Slack before the clock tree uses ideal clocks.
Figures that rest on the row-buffer macro's typical-only view are estimates.

Cascade depth
-------------

The first syntheses gave 19,654 cells for the tile and 9,424 for the top's own
logic. At N = 8 the engine has about 8 x 19,700 + 9,400 = 167,000 cells, at
N = 7 about 147,000 and at N = 6 about 128,000. N = 8 comes nearest to the
233,000 cells of the estimate and is the design point. The smaller count comes
from a leaner collision datapath than the estimate assumed, and no logic was
added to reach the figure.

Table
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - first synthesis
     - collide_tile
     - synthesis
     - met (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 19,654 cells, 2,625 um2, SLVT 43.8% (over 28%)
   * - first placement
     - collide_tile
     - placement
     - -118.9
     - -13,420
     - not repaired
     - n/a
     - n/a
     - 18,523 cells, ``scan_out`` budget at 50%
   * - placement after flop bands
     - collide_tile
     - placement
     - +24.5
     - 0
     - not repaired
     - n/a
     - n/a
     - 18,442 cells, 2,766 um2, 58.8%, SLVT 3.4%
   * - placement, M5 pairs at 1.08 um
     - collide_tile
     - placement
     - +36.5
     - 0
     - not repaired
     - n/a
     - n/a
     - 2,795 um2, 59.4%
   * - routed, whole sign-off
     - collide_tile
     - GDS, sign-off OPEN
     - +32.3 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - die 4,852.5 um2, cells 2,990 um2, 64.0%
   * - first placement
     - abacus_lbm
     - placement
     - +59.6
     - 0
     - not repaired
     - 267 edges (trial global route)
     - n/a
     - die 604.4 x 97.2 um, top cells 27.8% of free area
   * - whole sign-off after the bench's corner runs
     - collide_tile
     - GDS, sign-off PASS
     - +32.3 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 18,094 synthesized cells, mutants 27 of 30, IR within 0.4%
   * - first route
     - abacus_lbm
     - detailed route
     - -45.0 (global route)
     - -65.7
     - not judged
     - none
     - 10,786 markers, 254 shorts
     - extraction refused the layout
   * - fixed M4 stubs, run figures copied, hold ECO
     - abacus_lbm
     - GDS, whole sign-off OPEN
     - +3.9 (SS)
     - 0
     - +5.9 (FF)
     - none
     - stub markers, two grid via rules in DRC
     - 21,884 top cells, 34.4% of the free area, IR 5.5%
   * - M8 across the tiles, grid rows and vias mended, timing ECO
     - abacus_lbm
     - GDS, whole sign-off
     - -10.2 (SS, one scan input)
     - -10.2
     - met (FF)
     - none
     - stub markers only
     - 22,685 top cells, 35.3% of the free area, IR 1.83% (VSS)
   * - tile again, clock-path limit of 94 ps, tile bench
     - collide_tile
     - GDS, whole sign-off PASS
     - +26.4 (SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 18,094 synthesized cells, 3,007 um2 placed; clock-path slew 76.8 ps at SS; tile bench mutants 29 of 30
   * - upright macros, arrangement A
     - abacus_lbm
     - detailed route
     - met after the tree but for the old AHB-Lite path
     - n/a
     - n/a
     - none
     - 9,145 violations, 8,816 at the macro pins
     - die 610.4 x 111.0 um
   * - arrangements B and C
     - abacus_lbm
     - global route
     - as A
     - n/a
     - n/a
     - B none; C 2,056 edges at placement
     - n/a
     - die 603.5 x 110.4 um (B), 603.5 x 108.3 um (C)
   * - B, M5 barred at the pin edges, whole M8-M9 vias, strip straps apart
     - abacus_lbm
     - detailed route
     - as A
     - n/a
     - n/a
     - none
     - 0
     - die 603.5 x 110.4 um
   * - B, new RTL, stream pins on every M5 track, west margin 14 um
     - abacus_lbm
     - GDS, partial sign-off
     - +12.4 (SS)
     - 0
     - +8.1 (FF)
     - none
     - routing clean
     - IR 2.05% (VDD), 1.88% (VSS) at 40 um bumps; clock-path slew 85.2 ps
   * - release run (``1cefc78``), ECO with ``repair_design``
     - abacus_lbm
     - GDS, whole sign-off FAIL
     - -166.5 (SS, configuration into tile 1)
     - n/a
     - not reached
     - none
     - routing clean
     - 19 slew pins over; run stopped for the ECO fix
   * - release run updated to ``d371639``, ECO sizes drivers only
     - abacus_lbm
     - GDS, whole sign-off FAIL
     - +94.6 (SS)
     - 0
     - +4.4 (FF)
     - none
     - routing clean, 2 DRC markers
     - die 607.4 x 110.4 um, 19,708 top cells (16.9%), IR 0.96% / 1.02%, 23 slew pins over
   * - setup repair without buffer removal, climb drivers behind the
       branch buffers
     - abacus_lbm
     - GDS, partial sign-off FAIL
     - +77.1 (SS)
     - 0
     - -1.6 (FF, tile 7 into its macro)
     - none
     - not run
     - 50 slew pins over, worst 912.9 ps on the scan enable's root net
   * - the same with the scan enable's root buffered
     - abacus_lbm
     - GDS (flow's report)
     - +37.0 (SS)
     - 0
     - -7.4 (FF, read stream into the feeder)
     - none
     - not run
     - setup 34 ps short at a scan input after the tree; hold repair taken back
   * - buffer removal on again, the writer's macros on a climb of their own
     - abacus_lbm
     - global route
     - n/a
     - n/a
     - n/a
     - west corner at 142% (1,329 tracks over)
     - n/a
     - stopped: the strip's horizontal tracks
   * - strip 5.40 um
     - abacus_lbm
     - GDS (flow's report)
     - +46.3 (SS)
     - 0
     - +3.2 (FF)
     - 2 tracks
     - not run
     - 11 nets over the slew limit: the AHB-Lite decoder at the blockage's west end
   * - strip blockage removed after global placement, strip 5.40 um
     - abacus_lbm
     - GDS, partial sign-off PASS
     - +26.7 (SS)
     - 0
     - +9.8 (FF)
     - 2 tracks
     - not run
     - slack and electrical pass
   * - strip blockage removed, strip 4.32 um, route on M2 to M7
     - abacus_lbm
     - GDS, partial sign-off PASS
     - +50.4 (SS)
     - 0
     - +11.1 (FF)
     - 2 tracks
     - 0 (147 of 732 windows)
     - slack, electrical, routing, LVS, clocks, IR and DRC pass; clock-path slew 66.3 ps
   * - release 1.1 (``32a94bf``), whole sign-off from a clean checkout
     - abacus_lbm
     - GDS, whole sign-off OPEN (goals only)
     - +50.4 (SS)
     - 0
     - +11.1 (FF)
     - 2 tracks
     - clean (3 of 3 items)
     - die 607.4 x 110.4 um, 20,529 top cells (17.0%), IR 0.96% / 1.02%, no slew over the limit
   * - chains by clock-gate branch (trial on release 1.1's netlist)
     - collide_tile
     - GDS and views
     - +22.0 (SS, flow)
     - 0
     - +10 (FF, flow)
     - none
     - 0 router violations
     - 20,273 cells (21,162), 932 hold buffers (1,671), 53 of them on scan steps (677)
   * - chains by branch, ports buffered before global placement
     - abacus_lbm
     - GDS
     - +52.7 (SS, flow)
     - 0
     - +11.7 (FF, flow)
     - none
     - 0 router violations
     - 3,659 hold buffers (4,393), 324 on scan steps (1,292); repair buffers 5,325 (4,677)
   * - the same, configuration repeated along the strip
     - abacus_lbm
     - placement
     - +75.7 (SS)
     - 0
     - not repaired
     - 0 edges over the whole layer
     - n/a
     - rejected: 480 repeaters and still 770 repair buffers on the 60 nets, against 896 without
   * - early tap for the read stream, buffer beside the gates
     - abacus_lbm
     - GDS
     - -6.4 (SS, flow)
     - -16.1
     - +12.9 (FF, flow)
     - none
     - 0 router violations
     - rejected: 105 ps transition at the tap buffer's input (94 allowed); read-stream hold buffers 518 (1,223)
   * - early tap, buffer beside the node's driver
     - abacus_lbm
     - clock tree
     - +32.6 (SS)
     - 0
     - repaired
     - n/a
     - n/a
     - rejected: the lead reached 33 ps only from the root, and the tree's balance then cost 800 more cells
   * - early tap, buffer midway
     - abacus_lbm
     - GDS, timing sign-off
     - +78.3 (SS, sign-off)
     - 0
     - +9.2 (FF, sign-off)
     - none
     - not run
     - kept: lead 28 ps, read-stream hold buffers 502, skew 95.1 ps (SS) and 55.9 ps (FF), scan shift passes
   * - hold repair with the kit's delay cells
     - collide_tile
     - GDS
     - +20.8 (SS, flow)
     - 0
     - repaired
     - none
     - 0 router violations
     - rejected: 905 hold cells against 932, one for each padded net either way
   * - the writer's macros one trunk level up
     - abacus_lbm
     - clock tree
     - +54.8 (SS)
     - 0
     - repaired
     - n/a
     - n/a
     - rejected: the macros gained 3.6 ps of lead, and the extra load made tiles 4 to 7 11 ps later
   * - early tap for the tile's site inputs
     - collide_tile
     - GDS
     - +12.7 (SS, flow)
     - 0
     - repaired
     - none
     - 0 router violations
     - rejected: site-input hold buffers 112 (224), all hold buffers 907 (932), cells 20,275 (20,273)
   * - chains by branch and early tap, ports buffered after the tree again
     - abacus_lbm
     - GDS
     - +22.9 (SS, flow)
     - 0
     - +11.2 (FF, flow)
     - none
     - 0 router violations
     - kept: 18,923 cells against 20,058 with the ports buffered before placement; 2,943 hold, 4,532 repair and 1,036 port buffers
   * - outputs keep placement's buffer as their port buffer
     - abacus_lbm
     - GDS
     - +85.4 (SS, flow)
     - 0
     - +11.4 (FF, flow)
     - none
     - 0 router violations
     - rejected: 508 port buffers (1,036) but 3,596 hold buffers (2,943); the tree came out 47 ps apart from the tiles and its spread 94.2 ps
   * - release 1.2 (``2be8081``), whole sign-off from a clean checkout
     - both
     - GDS, tile PASS, top OPEN (goals only)
     - +27.4 tile, +25.6 top (SS)
     - 0
     - +10.8 tile, +10.5 top (FF)
     - none
     - clean (3 of 3 items at each level)
     - 181,107 cells (tile 20,273, top 18,923), skew 93.3 ps, 317.9 mW, IR 0.96% / 1.02%
   * - B, bumps 30 um apart, centre straps, new scan order
     - abacus_lbm
     - GDS, whole sign-off FAIL
     - -8.2 (SS, tile 7 to the writer's entry gate)
     - -8.2
     - -1.8 (FF, feeder to tile 0)
     - none
     - routing and DRC clean
     - IR 1.71% (VSS), VDD within 1.6%; fabric clock-path slew 218 ps at stray HRDATA registers
   * - ECO, taps on the start nets, new flops on the nearest leaf
     - abacus_lbm-progress
     - ECO GDS, partial sign-off
     - +21.8 after repair (SS, sign-off)
     - 0
     - +7.9 (FF, sign-off)
     - none
     - 0 router violations
     - ``clocks`` failed: port skew 67.6 ps at ``u_writer.row[2]`` (at most 47.2); 418 ECO cells and 356 repairs (``abacus_lbm_progress.rst``)
   * - ECO, DONE from the state register's D pin
     - abacus_lbm-progress
     - ECO repair
     - -323.4 before repair (SS, flow)
     - n/a
     - n/a
     - none
     - n/a
     - rejected: the D pin ends the state machine's longest path; DONE set a cycle later from registers
   * - ECO, hold repair on every start net
     - abacus_lbm-progress
     - ECO repair
     - +8.5 (SS, flow)
     - 0
     - +12.9 (FF, flow)
     - none
     - 0 router violations
     - rejected: 2,231 hold buffers for 27 endpoints; the 27 nets alone took 108
   * - ECO, new flops on the next chain flop's leaf
     - abacus_lbm-progress
     - ECO GDS, partial sign-off
     - +20.5 (SS, sign-off)
     - 0
     - +9.7 (FF, sign-off)
     - none
     - 12 sign-off groups pass, DRC and LVS clean
     - skew 113.9 ps (SS) from a clock-gate leaf; timing views up to 132.6 ps off release 1.2's (1,265 tables)
   * - ECO, taps through buffers, flop-only leaves, four sinks a leaf
     - abacus_lbm-progress
     - ECO GDS
     - +8.9 (SS, flow)
     - 0
     - +10.6 (FF, flow)
     - none
     - 0 router violations
     - clock-path slew 393.5 ps on leaves 80 um away; 150 view tables over 5 ps
   * - ECO, read of 0x28 accepted in the data phase
     - abacus_lbm-progress
     - ECO GDS
     - -7.5 (SS, flow, row count's ripple incrementer)
     - -7.5
     - +10.8 (FF, flow)
     - none
     - 0 router violations
     - 819 logic cells added; the ECO logic synthesized again for 400 ps
   * - ECO, synthesized for 400 ps (the release's design)
     - abacus_lbm-progress
     - ECO GDS
     - +21.8 (SS, flow)
     - 0
     - +11.2 (FF, flow)
     - none
     - 0 router violations
     - 887 logic cells added; skew 93.5 / 53.6 ps; clock-path slew 68.0 ps; 135 view tables over 5 ps, up to 123.5 ps
   * - release 1.3 (``d271c70``), whole sign-off from a clean checkout
     - all three
     - GDS, tile PASS, base top and ECO top OPEN (goals only)
     - +27.4 tile, +25.6 base top, +24.0 ECO top (SS)
     - 0
     - +10.8 tile, +10.5 base top, +10.5 ECO top (FF)
     - none
     - clean at every level
     - ECO: 887 cells added, 1,255 nets rerouted, none moved; 181,994 cells in the engine; 318.05 mW; views up to 123.5 ps off release 1.2's (pending)
   * - release 1.4, first build from RTL with spares (``374df07``)
     - both
     - GDS, tile PASS, top sign-off FAIL (clocks)
     - +28.8 tile, +68.8 top (SS)
     - 0
     - +9.7 tile, +7.5 top (FF)
     - none
     - routing, DRC and LVS clean
     - port skew 50.5 ps (47.15 allowed) at the read stream's registers, tapped at the root; clock-path slew 124.2 ps at the slot gates; 9,367 top buffers (``spare_cells.rst``)
   * - tap legalized and repeated halfway, routed lead held, no weaker clock driver (trials)
     - abacus_lbm
     - GDS, partial sign-off
     - +24.1 to +47.7 (SS, flow)
     - 0
     - +11.8 to +12.4 (FF, flow)
     - none
     - 0 router violations
     - ``clocks`` pass, lead 36.5 ps, slew 85.0 ps; two trials before it left 176 to 205 ps at a writer leaf, routed round the writer's macros (306 um)
   * - spare clock gates' test enable from their flops' branch (trial)
     - abacus_lbm
     - GDS
     - +65.4 (SS, flow)
     - 0
     - +11.3 (FF, flow)
     - none
     - 0 router violations
     - kept: 8,562 top buffers (9,367), 19,444 cells (20,264); the gates had drawn a chain of repair buffers along the band
   * - release candidate ``6349edc``, whole sign-off from a clean checkout
     - both
     - GDS, tile PASS, top OPEN (goals only)
     - +24.6 tile, +80.4 top (SS)
     - 0
     - +9.9 tile, +3.5 top (FF)
     - none
     - clean at both levels
     - rejected: the tile-top balance swung for all 12 steps and every core clock came about 125 ps late; AHB-Lite hold up to 325 ps (212), setup 184 ps lower, 9,604 top buffers
   * - release 1.4 (``10ce6e2``), whole sign-off from a clean checkout
     - both
     - GDS, tile PASS, top OPEN (goals only)
     - +24.6 tile, +55.6 top (SS)
     - 0
     - +9.9 tile, +2.4 top (FF)
     - none
     - clean at both levels
     - 180,805 cells (tile 20,193, top 19,261) and 2,533 spares; 8,337 top buffers; skew 86.0 ps; 317.83 mW; IR 0.96% / 1.02%; AHB-Lite views up to +141.7 ps off release 1.2's (pending)
   * - release 1.5 change on release 1.4's layout, trial (equivalence and frozen only)
     - abacus_lbm
     - rewired, routed, final DEF
     - not timed
     - n/a
     - not timed
     - none
     - 0 router violations
     - 0 cells changed, 7 nets rerouted, 80 um of new wire; equivalence with the patched synthesis passes (``abacus_lbm_metal.rst``)
   * - release 1.5, sign-off of the change without the bench patch (partial)
     - abacus_lbm
     - GDS
     - +55.6 (SS)
     - 0
     - +2.4 (FF)
     - none
     - clean
     - 21 checks pass; power and drop not judged, since the workload run read DEPTH 0x18 against the unpatched bench's 0x08, REVISION in the gates
   * - release 1.5 (``0897806``), whole sign-off from a clean checkout
     - both
     - GDS, tile PASS, top FAIL (goals only)
     - +24.6 tile, +55.6 top (SS)
     - 0
     - +9.9 tile, +2.4 top (FF)
     - none
     - clean at both levels
     - the die-area goal had no pending row for ``abacus_lbm-metal``; 21 steps passed, 1 failed; same files as the next run
   * - release 1.5 (``bcc2ede``), whole sign-off from a clean checkout
     - both
     - GDS, tile PASS, top OPEN (goals only)
     - +24.6 tile, +55.6 top (SS)
     - 0
     - +9.9 tile, +2.4 top (FF)
     - none
     - clean at both levels
     - 0 cells changed, 7 nets rerouted; 317.83 mW; IR 0.96% / 1.02%; masks M1 to M6 and V1 to V5; views within 1.04 ps but the listed arcs (``release.rst``)
   * - 1.2 GHz grade, slack survey of release 1.5 at 943 ps (``collide_tile_fast.rst``, ``abacus_lbm_fast.rst``)
     - both
     - routed release 1.5
     - +18.1 tile, +56.4 top (SS, router's extraction)
     - 0
     - not timed
     - none
     - n/a
     - 445 tile endpoints and 56 top endpoints under 110 ps, all 441 tile register paths and 20 top register paths short at 833 ps
   * - 1.2 GHz grade, tile run 1: synthesis at 833 ps, release 1.5's side, pins and spares
     - collide_tile
     - GDS, sign-off all but record
     - +33.6 placed, +14.7 final, +21.8 sign-off (SS, 833 ps)
     - 0
     - +9.6 (FF)
     - none
     - clean
     - 20,162 cells synthesized (+11.4%), 14.3% SLVT after synthesis, 6.1% in the final logic; utilization 62.1% with scan at the floorplan; abstract equal to release 1.5's
   * - 1.2 GHz grade, top run 1: read stream aimed 22 ps ahead
     - abacus_lbm
     - GDS
     - +75.3 placed, +22.8 global route, +17.4 sign-off (SS, 833 ps)
     - 0
     - +9.8 (FF)
     - none
     - clean
     - outline, tile and macro places, pins and feed points equal to release 1.5's; read stream 21.8 ps ahead; port skew 21.3 ps; 361 hold buffers in the ECO
   * - 1.2 GHz grade, top run 2: entry gate's cone moved beside tile 7 (rejected)
     - abacus_lbm
     - global route
     - +58.8 placed, +10.1 global route (SS, 833 ps)
     - 0
     - not timed
     - none
     - n/a
     - the writer's ``write_enable`` to ``busy`` became the worst path; run 1 kept
   * - release 1.6 (``2b38588``), whole sign-off from a clean checkout
     - both grades
     - GDS, fast tile PASS, fast top OPEN (goals only)
     - +21.8 tile, +17.4 top at 833 ps (SS)
     - 0
     - +9.6 tile, +9.8 top (FF)
     - none
     - clean at both levels
     - 26 steps passed, 1 failed: the grade's own checks as one step failed on the pending top utilization's inner miss line; same files as the next run
   * - release 1.6 (``30fab8d``), whole sign-off from a clean checkout
     - both grades
     - GDS, release 1.5 as before, fast tile PASS, fast top OPEN (goals only)
     - +21.8 tile, +17.4 top at 833 ps (SS)
     - 0
     - +9.6 tile, +9.8 top (FF)
     - none
     - clean at both levels
     - 39 steps passed; 368.86 mW, 43.93 pJ per site-update; IR 1.16%; port skew 21.3 ps; skew 96.2 ps; SLVT 6.0%; both fast levels equal by MD5 in three builds (``release.rst``)
   * - six-tile engine, bench on its sources before layout (``abacus_lbm_n6.rst``)
     - abacus_lbm
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 16 of 16, ``cascade_depth`` 6, 5.438 site-updates a cycle; probe 12 of 12
   * - six-tile engine, clock run 1: three-leaf branches with the climbs on them
     - abacus_lbm
     - clock tree (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - leaves 6.7 ps apart at SS, the east 4 ps late; the read stream's tap reached the port's net and the stage stopped
   * - six-tile engine, clock runs 2 and 3: climbs on branches of their own
     - abacus_lbm
     - global route
     - +15.3 (SS)
     - 0
     - -3.0 (FF)
     - none
     - n/a
     - macros 41 to 61 ps ahead; tap's delay buffer at 102.6 ps of transition against 94
   * - six-tile engine, clock run 5: macros scheduled by wire to 50 ps
     - abacus_lbm
     - GDS
     - +0.4 global route, +21.7 final (SS)
     - 0
     - -2.1 (FF)
     - none
     - n/a
     - routed ECO stopped on the tap's dont_touch (RSZ-3017) until the derivative's ECO freed it
   * - six-tile engine, clock run 6: macros 55 ps ahead
     - abacus_lbm
     - GDS, sign-off
     - +23.8 final, +16.5 sign-off (SS)
     - 0
     - +2.2 final, -0.45 sign-off (FF)
     - none
     - clean
     - SIGNOFF FAIL on hold into tile 1's macro, levels (no tile sign-off) and record; lockup latches on two spare clocks
   * - six-tile engine, run 7: macros to 57 ps or 6 ps of hold, spares kept out of the stitch (kept)
     - abacus_lbm
     - GDS, sign-off
     - +51.4 global route, +71.4 final, +68.2 sign-off (SS)
     - 0
     - +5.2 final, +3.3 sign-off (FF)
     - none
     - clean
     - SIGNOFF OPEN, 28 passed, die area alone; 246.05 mW, 42.68 pJ per site-update; leaves 1.9 / 2.1 ps; skew 99.3 ps; equal by MD5 in two build folders
   * - release 1.7 (``eb8c7a1``), whole sign-off from a clean checkout
     - all three products
     - GDS, releases 1.5 and 1.6 as before, six-tile top OPEN (goals only)
     - +68.2 six-tile top (SS, 943 ps)
     - 0
     - +3.3 six-tile top (FF)
     - none
     - clean
     - 54 steps passed in 129 min; six-tile top equal by MD5 in three builds; port skew 34.4 ps; IR 1.10% (``release.rst``)

RTL freeze
----------

The RTL is frozen at commit ``8bf2cc7``, the last change that a layout run
called for (the feeder's and the writer's copies of the run figures, from the
top's timing after the clock tree). A later RTL change needs a reason from a
report, a review or a failing test, and its own row here.

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Reason
     - State
   * - AHB-Lite outputs from registers, one wait state on every transfer,
       front end reset by ``fabric_rst_n`` as HRESETn
     - ``rtl/config_registers.sv``, ``rtl/abacus_lbm.sv``, both top SDC files,
       the reset crossing in ``signoff/abacus_lbm.toml``
     - The combinational response met timing by a few picoseconds and held
       the south strip's placement blockage open at the pins. Review finding
       D2 on the fabric reset.
     - in both releases; release 1.1 signs it off at the top but for the
       die-area goal
   * - Run progress: PROGRESS at 0x28 and STATUS[4] DONE, as an ECO
     - ``eco/progress/rtl.patch`` on ``rtl/output_writer.sv``,
       ``rtl/run_control.sv``, ``rtl/config_registers.sv``,
       ``rtl/abacus_lbm.sv``; the base's files stay as they are
     - Asked by chip integration for the host driver; reviewed before design
       work (``doc/design_review.rst``, E1 to E4)
     - in release 1.3, as a patch that make applies to a copy
   * - Run progress written into the RTL, 0x28 decoded in the address phase
     - ``rtl/output_writer.sv``, ``rtl/run_control.sv``,
       ``rtl/config_registers.sv``, ``rtl/abacus_lbm.sv`` (``cc07d2a``)
     - Release 1.4 rebuilds from RTL as the base of metal-only changes; the
       data-phase acceptance of the ECO is no longer needed
       (``doc/design_review.rst``, S1 to S7)
     - in release 1.4
   * - Word writes to STATUS, DEPTH and PROGRESS accepted and ignored,
       REVISION 1 in DEPTH[7:4], as a metal-only change
     - ``eco/metal/rtl.patch`` on ``rtl/config_registers.sv``; the base's
       files stay locked
     - Bus masters take ERROR as a fault, and drivers write register blocks
       back whole; REVISION tells release 1.5 from 1.4
       (``doc/design_review.rst``, M1 to M3)
     - in release 1.5, as a patch that make applies to a copy

*AHB-Lite response.* ``ahb_readyout`` and ``ahb_resp`` followed the bus inputs
through the write checks in the same cycle, which left that logic 10% of the
fabric cycle beside the pins. On the final layouts of the last whole sign-off
the flat design's worst setup was 5.7 ps at SS, to ``ahb_resp``, and the
floorplan keeps the strip open 40 um each side of the pins only for this logic
(``abacus_lbm.rst``)::

    ahb_readyout (output)                 1345.0 1277.1   67.9 (MET)

All three outputs now come from registers. A write takes one wait state, at
whose end its data is checked and written, and a refused write then gives the
two-cycle ERROR response. Reads take the same wait state. The bus inputs end
in registers with the whole 1.375 ns that their budget leaves.

*Fabric reset.* Finding D2 of the design review showed that a registered front
end held in the synchronized reset would accept a transfer in the first cycle
after release and lose it. The front end now takes ``fabric_rst_n`` directly,
which the bus releases on ``fabric_clk``, and the port is timed as a bus input
with the AHB-Lite budget. The registers behind it keep the synchronizer, and a
transfer that arrives before they leave reset waits for them. The reset
crossing of ``fabric_rst_n`` is gone from the sign-off configuration for that
reason.

The figures below come from a synthesis of ``config_registers`` alone at SS
(LVT, ideal clock, the AHB-Lite budgets, no layout), before and after:

==============================================  ===============  ===============
Figure                                          Before           After
==============================================  ===============  ===============
Cells, registers                                675, 137         590, 138
Bus input to ``ahb_resp`` in one cycle          29.5 ps slack    no path
Worst path to a bus output                      29.5 ps          1,126 ps
Worst path from a bus input to a register       519 ps           774 ps
==============================================  ===============  ===============

``signoff run --only design`` passes, and the four-state run of the RTL passes
without a change to its bench. A simulation of the front end alone, kept
outside the repository because the project's testbench is written from the
interface document by another engineer, drove transfers sampled at the first
three edges after a fabric reset (after resets of 1, 4 and 16 cycles), a reset
in the wait state and in each ERROR cycle, back-to-back transfers, IDLE and
BUSY transfers, another slave's wait state, and every refusal. It passed in the simulator and in Verilator,
and on a copy that decided without waiting for the synchronized reset it failed
with a stale ROWS read at edge R. ``signoff run --only bench`` failed all 10
runs on the bench as it stood at this change, which still expected no wait
state::

    BENCH FAIL:  read of DEPTH (size 2, HTRANS 2, HSEL 1): expected OKAY with
    no wait state, seen 2 cycles

A flat synthesis of the whole top, outside the flow and timed with both top
SDC files at SS with ideal clocks, finds no path from a bus input or
``fabric_rst_n`` to a bus output in either mode, and no unconstrained endpoint
in the functional mode. ``fabric_rst_n`` has 803.8 ps of setup slack. Its hold
into the synchronizer's first stage is -13.3 ps before any hold repair, because
nothing lies between the port and that flop, where the old constraints cut hold
from the port::

    u_fabric_reset.u_sync.stage1$_DFF_P_/D   15.22    1.93  -13.29 (VIOLATED)

At this change the top had not been placed or signed off with it, so the
layout figures above describe the old front end, and the strip's opening at the
AHB-Lite pins was still in the floorplan. Releases 1.0 and 1.1 (``release.rst``)
were built with the change, and the strip has no opening at the pins since.

Own checks
----------

``make signoff`` also runs the project's own checks on the final layouts
(``physical_checks.rst``, ``simulation_checks.rst``, ``spare_cells.rst``). On
the layouts of the release run (``release.rst``, commit ``10ce6e2``) they
gave:

=======================  ============================================================  ======
Check                    Figure                                                        Result
=======================  ============================================================  ======
SLVT share               2.9% of 180,805 logic cells, top and 8 tiles                  pass
Tile outline             69.660 x 69.660 um, 61.8% final without spares (62.4% with)   pass
Top utilization          16.3% of the free area without spares (16.6% with)            miss
Channels                 7 channels of 2.052 um                                        pass
Bus latency              8 registers on all 265 bits                                   pass
Pin offsets              417 pairs in the tile, 2,919 across 7 boundaries, 0 differ    pass
Clock-path slew          worst 69.2 ps (top, SS), limit 94 ps                          pass
Flat timing, tile pairs  every tile pair meets setup and hold at SS and FF             pass
Flat timing, design      setup and hold met in the whole flat design at SS and FF      pass
Clock skew               86.0 ps at SS, 53.2 ps at FF, over 27,318 core clock pins     pass
Scan shift               8 chains of the tile (383 to 384 flops), 8 of the top         pass
                         (3,424 to 3,433 flops), each from and to a core flop
Four-state after reset   RTL and final netlists, no control output unknown             pass
Spare check              share, completeness, reach, state and places, both levels     pass
AHB-Lite views           up to +141.7 ps (SS) off release 1.2's, 10 ps allowed         miss
=======================  ============================================================  ======
