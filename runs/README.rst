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
