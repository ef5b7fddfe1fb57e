Rebuild from RTL with spare cells
=================================

Release 1.4 builds both levels from RTL again. The run-progress change of
release 1.3 is now ordinary RTL (``rtl/run_control.sv``,
``rtl/config_registers.sv``, ``rtl/output_writer.sv``, ``rtl/abacus_lbm.sv``),
with the decode of 0x28 behind the registered address phase, and both levels
carry spare-cell clusters placed by the floorplan stage
(``doc/floorplan.rst``). This record gives what changed in the flow, the runs
that shaped it and the figures of the release run (``release.rst``, commit
``10ce6e2``).

What changed
------------

=================================  ============================================================
Part                               Change
=================================  ============================================================
RTL                                the run-progress logic from ``eco/progress/rtl.patch``; the
                                   0x28 decode joins ``address_mapped`` and the read
                                   multiplexer, and a write to 0x28 is refused in the address
                                   phase; the data-phase acceptance (``phase_progress``) is gone
Benches                            the locked top bench, package and probe; design.json's bench
                                   entries; ``make progress-probe`` runs the probe on the RTL
Floorplan (both levels)            ``flow/common/spare_cells.tcl`` creates the clusters, fixed,
                                   on two abutting rows at the free place nearest each point
Scan stitching (both levels)       spare flops join the chains like any scan flop, never at a
                                   chain's end; each spare clock gate takes its test enable from
                                   its own flops' scan-enable branch once the tree is built
Every saved stage                  puts back the master of a resized spare clock gate or flop
Top clock tree                     the read stream's tap is legalized at once and repeated
                                   halfway along its wire; the routed ECO holds the input
                                   registers' lead under the port-skew bound
Top timing ECO                     no clock driver is swapped for a weaker one; a net over the
                                   slew limit whose driver is the strongest gets a repeater
                                   beside its far loads
Own checks                         ``make spare-check`` (both levels), ``spare-check-placed``
                                   (CI), ``spare-map``, ``top-ahb-views``; cell classes, SLVT
                                   share and utilization count spares apart
=================================  ============================================================

Runs
----

The first build (``THREADS=8``) of the new sources gave a tile that signed off
at once (SIGNOFF PASS, +28.8 ps setup, +9.7 ps hold), whose final DEF a second
build matched by MD5. The top missed in three places:

* ``clocks`` failed on port skew: the read stream's 768 input registers stood
  50.5 ps ahead of the mean arrival, against 47.15 ps. The tree tapped their
  gates at its root, where the tree's estimate gave 40.3 ps of lead.
* The own clock-path slew check read 124 ps at the three slot gates, against
  94 ps. The tap buffer, set midway between the root and the gates, was
  legalized into the rows under the band, 196 um from the gates.
* The top held 9,367 repair, hold and port buffers against release 1.2's
  8,511.

The tap is now legalized at once and repeated halfway along its path, and
the timing ECO measures the lead on the routed wires. A scratch check of the
routed top gave the same lead as sign-off within 1 ps (51.3 against 50.5).
Two side faults turned up in the trials:

* The ECO's slew mending made every driver of a slow net a BUFx12f, and so
  swapped a clock root's BUFx16f for a weaker one. The branch of the writer's
  entry gate then left 180 ps at two leaf buffers 74 um away. Its routed wire
  ran 306 um, round the writer's macros, against 131 um in the first build.
  The mending now leaves drivers of that strength alone and repeats such a net
  beside its far loads instead.
* The spare clock gates' test enables sat on the port's net from the floorplan
  on. Timing-driven global placement strung a chain of repair buffers from gate
  to gate along the band, and the top's other repairs grew with it. With the
  test enable taken from the cluster's own flops at stitching, the top's trial
  gave 8,562 repair, hold and port buffers, 19,444 cells and +65.4 ps of
  setup in the flow's final report.

===================================  ==========  ==========  ==========
Top                                  First       Trials      Release
===================================  ==========  ==========  ==========
Setup SS / hold FF, sign-off (ps)    +68.8/+7.5  not run     +55.6/+2.4
Read stream's lead, routed (ps)      51.3        36.5        39.7
Worst clock-path transition (ps)     124.2       85.0        69.2
Repair, hold and port buffers        9,367       8,562       8,337
Cells without fill, taps, spares     20,264      19,444      19,261
===================================  ==========  ==========  ==========

The trials column holds the tap trial for the lead and slew and the
test-enable trial for the counts. A release candidate of ``6349edc`` went
through the whole sign-off: tile PASS, top OPEN on the die-area goal alone.
Its own checks then showed the balance fault: the balance of the tiles'
registers against the top's swung between -9 and +10 ps for all twelve steps,
each a delay buffer of about 20 ps, so every core register clocked about
125 ps late (435.9 to 515.5 ps, against 309.0 to 364.2 in release 1.2). The
fabric tree followed, the AHB-Lite hold arcs grew to 325 ps (212 ps) and the
top held 3,711 hold buffers. The balance now takes a buffer out again where it
leaves the gap no smaller, and ends there (-11.2 ps in the release, top
registers 324.5 to 404.0 ps).

Cells by class
--------------

``make collide_tile-cells abacus_lbm-cells`` on the final layouts of the
release run, against release 1.2's (release 1.3's top is release 1.2's with
887 ECO cells). Spare cells are a class of their own and stay out of the
totals, which stand against the requirements' estimates.

=============================================  ==========  ==========  ==========  ==========
Class                                          Top 1.2     Top 1.4     Tile 1.2    Tile 1.4
=============================================  ==========  ==========  ==========  ==========
logic from synthesis                           6,778       7,165       14,480      14,917
scan flops                                     2,762       2,843       3,039       3,039
clock gates                                    11          11          13          13
logic rebuilt by setup repair                  23          33          601         0
lockup latches                                 2           2           8           8
scan enable tree                               111         126         39          127
port buffers                                   1,036       1,039       634         634
repair buffers, placement and setup            2,808       2,742       388         421
repair buffers, wire length                    985         898         0           0
repair buffers, slew and load                  739         918         2           1
hold buffers                                   2,943       2,740       932         916
clock tree buffers                             282         301         136         116
tie cells                                      443         443         1           1
**Cells without fill, taps and spares**        **18,923**  **19,261**  **20,273**  **20,193**
Spare cells                                    0           357         0           272
Spare share of the cells above                             1.85%                   1.35%
=============================================  ==========  ==========  ==========  ==========

The release 1.2 columns are those of ``abacus_lbm_cells.rst``; the class
script then counted part of the tile's resized logic as rebuilt. The top's
repair, hold and port buffers number 8,337 against release 1.2's 8,511.
The top's synthesis gives 10,049 cells against release 1.2's 9,574, for the run-progress logic
(release 1.3's patched RTL gave 10,087). The engine holds 19,261 + 8 x 20,193
= 180,805 cells without spares, and 183,338 with them.

Clock tree and chains
---------------------

Each spare clock gate hangs on the ungated branch of its domain, and the tree
builder built both trees with them in. The tile's tree has 116 clock buffers
(release 1.2: 136) and the top's 301 (282). The spare flops join the chains
like any scan flop, never at a chain's ends, and since each cluster's pair is
a branch of its own, the stitcher runs them from cluster to cluster where
their branches sort next to each other (``doc/spare_map.rst`` names each
flop's neighbours). The chains hold 383 to 384 flops in the tile and 3,424 to
3,433 at the top (0.26%), each from and to a core flop, and every chain of
both levels shifts its pattern through (``make scan-shift-tile
scan-shift-top``). Skew over the hierarchy is 86.0 ps at SS and 53.2 ps at FF
over 27,318 core clock pins, and the worst clock-path transition 69.2 ps.

Figures before and after
------------------------

=========================================  ==================  ==================
Figure                                     Release 1.3         Release 1.4
=========================================  ==================  ==================
Tile setup SS / hold FF (sign-off)         +27.4 / +10.8 ps    +24.6 / +9.9 ps
Top setup SS / hold FF (sign-off)          +24.0 / +10.5 ps    +55.6 / +2.4 ps
Port skew at the read stream (SS)          within 47.15 ps     39.7 ps
Skew SS / FF                               93.5 / 53.6 ps      86.0 / 53.2 ps
Clock-path transition                      68.0 ps             69.2 ps
Static drop, top VDD / VSS                 0.96% / 1.02%       0.96% / 1.02%
Workload power                             318.05 mW           317.83 mW
Top cells (without spares)                 19,810              19,261
Top chains                                 3,379 to 3,412      3,424 to 3,433
Top utilization, without / with spares     16.6%               16.3% / 16.6%
=========================================  ==================  ==================

The top's setup slack grew because the 0x28 decode no longer sits ahead of
the bus registers; the worst path is now tile 7's site stream into the
writer's entry gate. The hold margin fell to 2.4 ps: the timing ECO found 362
endpoints short of its 10 ps margin and could not mend all of them, without a
miss left at sign-off.

Report lines
------------

Top sign-off of the release run::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        4 of 5 items passed
    figures: ... cell_area_um2=2634.3 ... power_mw=317.83 period_ns=0.943 setup_slack_ns=0.055629 hold_slack_ns=0.002435 ...
    SIGNOFF OPEN abacus_lbm (not signed off): 27 passed; open: goals

Spare check of the release run::

    check collide_tile_spare_share pass 272 spare cells against 20193 logic cells, 1.35%, 1% to 2%
    check collide_tile_spare_reach pass worst 12.19 um from u_window.east_middle_west[14]$_DFF_P_ to cluster 13, 3047 registers within 20 um of a cluster of their domain
    check abacus_lbm_spare_share pass 357 spare cells against 19261 logic cells, 1.85%, 1% to 2%
    check abacus_lbm_spare_reach pass worst 25.60 um from u_feeder.strips_last_copy[15]$_DFF_P_ to cluster 5, 2845 registers within 30 um of a cluster of their domain
    check abacus_lbm_spare_places pass 357 spare cells with the floorplan's masters, places and orientations, FIXED

Not done or open
----------------

* The top's AHB-Lite views miss the 10 ps bound against release 1.2's at every
  corner (up to +141.7 ps at SS on ``ahb_wdata[5]``, -105.1 ps on
  ``ahb_addr[4]``; minimum period 759.1 ps against 789.9 ps). The fabric
  tree is balanced to the core registers, which clock about 40 ps later than
  in release 1.2, and the write-data paths to the configuration registers run
  longer. No attempt aimed at this target was made; it stands in
  ``signoff/pending``.
* The top's hold margin at FF is 2.4 ps.
* Mutant survivors at the top: two write enables of the row buffers stuck at
  1, a window shift and a tile reset stuck at 1 in single tiles, and the run
  control's H-1 loaded in every state but RUN_COPY, which gives the same value
  through a run since the copy holds still. The benches are locked, so no test
  was added.
* The own clock-path slew and port-skew checks of the trials ran on scratch
  builds; only the release run's figures stand in the documents.
* ``spare-check-top-placed`` on the placed top ran after the release run, in
  its clone (``release.rst``); it is not a step of ``make signoff``.
