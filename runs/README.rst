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

RTL freeze
----------

The RTL is frozen at commit ``8bf2cc7``, the last change that a layout run
called for (the feeder's and the writer's copies of the run figures, from the
top's timing after the clock tree). A later RTL change needs a reason from a
report, a review or a failing test, and its own row here.

Own checks
----------

``make signoff`` also runs the project's own checks on the final layouts
(``physical_checks.rst``, ``simulation_checks.rst``). On the layouts of the
last whole sign-off runs above they gave:

=======================  ==========================================================  ======
Check                    Figure                                                      Result
=======================  ==========================================================  ======
SLVT share               3.0% of 190,397 logic cells, top and 8 tiles                pass
Tile outline             69.660 x 69.660 um, 63.6% final (58% at the floorplan)      pass
Top utilization          35.3% of the free area on the final layout                  miss
Channels                 7 channels of 2.052 um                                      pass
Bus latency              8 registers on all 265 bits                                 pass
Pin offsets              417 pairs in the tile, 2,919 across 7 boundaries, 0 differ  pass
Clock-path slew          no SDC sets a limit, so nothing is judged; worst 106.1 ps   n/a
Flat timing, tile pairs  every tile pair meets setup and hold at SS and FF          pass
Flat timing, design      setup -5.9 ps at SS, into the scan input of                 miss
                         ``u_config.u_status_sync.stage1[1]``; hold 5.6 ps at FF
Clock skew               82.8 ps at SS, 66.6 ps at FF, over 26,972 core clock pins   pass
Scan shift               8 chains of the tile (379 to 380 flops), 8 of the top       pass
                         (3,377 to 3,386 flops)
Four-state after reset   RTL and final netlists, no control output unknown           pass
=======================  ==========================================================  ======
