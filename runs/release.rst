Release 1.7
===========

Release 1.7 adds the six-tile engine (``abacus_lbm_n6.rst``): ``abacus_lbm`` at
a cascade depth of 6 on release 1.5's tile, with release 1.5's function at
943 ps. Releases 1.5 and 1.6 are rebuilt and signed off in the same run, and
their layouts equal their own release runs' by MD5. ``abacus_lbm-n6`` ends
SIGNOFF OPEN on the die-area goal alone (``signoff/pending``).

Run
---

A clean clone of commit ``eb8c7a1``, beside the project's shared folder so
that the sign-off's lock check ran, was built with
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from an empty build folder,
in one run of 129 min. The summary ended ``54 passed, 0 failed``. The two
later commits change CI's step list and the tool notes only.

==============================  ============================================
Step                            Result
==============================  ============================================
Release 1.5                     every step as in its release run: base
                                digests 4 of 4, tile SIGNOFF PASS (26
                                passed), abacus_lbm-metal SIGNOFF OPEN (29
                                passed, goals open)
Release 1.6                     every step as in its release run:
                                collide_tile-fast SIGNOFF PASS,
                                abacus_lbm-fast SIGNOFF OPEN (28 passed,
                                goals open), own checks as before
Six-tile top flow               201 s, from synthesis to GDS and parasitics
Six-tile sign-off               SIGNOFF OPEN, 28 passed, goals open,
                                1,170 s
Probe on its RTL                12 of 12
Tile reuse                      12 files equal release 1.5's tile: 5 views
                                named by the sign-off, 5 by the hand-off's
                                manifest, the final DEF and database
Scan shift                      8 chains of 2,658 to 2,665 top flops, each
                                through g_tile[0] to g_tile[5]
Four-state after reset          its RTL and final netlist pass
Flat timing                     every tile pair and the flat design at SS
                                and FF; whole design +18.1 ps setup (SS),
                                +4.3 ps hold (FF)
Clock skew and leaves           99.3 ps (SS), 58.9 ps (FF); six leaves
                                within 1.9 ps (SS) and 2.1 ps (FF)
Clock-path slew                 worst 67.9 ps (top, SS), limit 94 ps
Targets                         all met but the top's utilization (20.0%,
                                pending as n6_top_utilization); SLVT 2.9%;
                                bus latency 6; 5 channels of 2.052 um
Pin offsets                     0 of 417 and 0 of 2,085 pairs differ
Spare check and map             top 1.96%, reach 24.6 um; every cluster of
                                both levels free
Placed-top floorplan            6 tiles, 21 macros, every rule met
==============================  ============================================

Six-tile sign-off report lines::

    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  clocks       13 of 13 items passed        (port skew 34.4 ps, skew 90.5 ps)
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed          (0.96% VDD, 1.10% VSS)
    PASS  mutants      2 of 2 items passed          (28 of 30, 19 of 20)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        5 of 6 items passed
            fail die_area_um2: 51236 (at most 42400) [open: ...]
    figures: bench_cascade_depth=6 bench_site_updates_per_cycle=5.438 power_mw=246.05 setup_slack_ns=0.068178 hold_slack_ns=0.003278 energy_pj_per_site_update=42.685 synth_cells=9924
    SIGNOFF OPEN abacus_lbm-n6 (not signed off): 28 passed; open: goals

==============================  ==================  ==================
Figure                          Release 1.5         Six-tile engine
==============================  ==================  ==================
Cascade depth, DEPTH            8, 0x18             6, 0x16
Site-updates a cycle            6.997               5.438
Die                             67,074 um2          51,236 um2
Top: setup SS, hold FF          +55.6 / +2.4 ps     +68.2 / +3.3 ps
Skew through the hierarchy,     86.0 / 53.2 ps      99.3 / 58.9 ps
SS / FF
Port skew, core clock, SS       41.3 ps             34.4 ps
Workload power                  317.83 mW           246.05 mW
Energy per site-update          42.85 pJ            42.68 pJ
Static drop, top                1.02%               1.10%
Bus latency                     8 cycles            6 cycles
==============================  ==================  ==================

The six-tile top's final DEF, database and netlist are equal by MD5 in three
builds at ``THREADS=8``: the development build, a second build folder and this
clone (DEF ``6fe97bc3``). In the same clone, ``make THREADS=8 handoff-check
handoff-fast-check handoff-n6-check handoff-n6-faults n6-tile-reuse-fault``
read every view of all three products back without a miss (the derivative's
38 checks), caught the release's 14 faults on the derivative with each bad
view changed, its own two, and both faults of the tile reuse check. ``make
THREADS=4 n6-check-faults n6-tile-digests-fault`` then caught 12 of 12 faults
of the derivative's own checks and the changed tile DEF.

Release 1.6
===========

Release 1.6 adds the 1.2 GHz grade of release 1.5 (``collide_tile_fast.rst``,
``abacus_lbm_fast.rst``): release 1.5's patched RTL built again at 833 ps in
release 1.5's outlines, pins, tile places, macro places and feed points.
Release 1.5 is rebuilt and signed off in the same run, and its results equal
its own release run's. ``collide_tile-fast`` ends SIGNOFF PASS and
``abacus_lbm-fast`` SIGNOFF OPEN on the die-area goal alone, which keeps
release 1.5's outline (``signoff/pending``).

Run
---

A clean clone of commit ``30fab8d``, beside the project's shared folder so
that the sign-off's lock check ran, was built with
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from an empty build folder,
in one run of 108 min. The summary ended ``39 passed, 0 failed``.

==============================  ============================================
Step                            Result
==============================  ============================================
Release 1.5                     every step as in its release run: base
                                digests 4 of 4, tile SIGNOFF PASS (26
                                passed), abacus_lbm-metal SIGNOFF OPEN (29
                                passed, goals open), own checks pass but
                                the pending top utilization and AHB-Lite
                                views
Grade's tile and top flows      tile 152 s, top 250 s
Grade's tile sign-off           SIGNOFF PASS, 26 passed, 762 s
Grade's top sign-off            SIGNOFF OPEN, 28 passed, goals open,
                                1,741 s
Scan shift                      tile 383 to 384 flops a chain, top 3,424
                                to 3,433, every chain through
Four-state after reset          patched RTL and final netlists pass
Pin offsets                     0 of 417 and 0 of 2,919 pairs differ
Targets                         all met but the top's utilization (16.7%,
                                pending); SLVT 6.0% (tile 6.1%, top 5.4%)
Clock-path slew                 worst 67.0 ps (top, SS), limit 83 ps
Flat timing                     every tile pair and the flat design, SS and
                                FF, at 833 ps
Clock skew                      96.2 ps (SS), 54.3 ps (FF)
Spare check and map             tile 1.22%, reach 12.4 um; top 1.79%, reach
                                24.7 um; every cluster free
Outline and pins                tile LEF equal to release 1.5's; top
                                outline, 1,185 pins, 8 tile and 27 macro
                                places equal
==============================  ============================================

Grade's top sign-off report lines::

    PASS  lock         3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed        (core clock 0.83 ns)
    PASS  clocks       13 of 13 items passed        (port skew 21.3 ps)
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed          (1.16%)
    PASS  mutants      2 of 2 items passed          (28 of 30, 17 of 20)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  goals        5 of 6 items passed
            fail die_area_um2: 67074 (at most 54300) [open: ...]
    figures: setup_slack_ns=0.017396 hold_slack_ns=0.009753 power_mw=368.86 energy_pj_per_site_update=43.931 synth_cells=9974
    SIGNOFF OPEN abacus_lbm-fast (not signed off): 28 passed; open: goals

==============================  ==================  ==================
Figure                          Release 1.5         1.2 GHz grade
==============================  ==================  ==================
Period                          943 ps              833 ps
Tile: setup SS, hold FF         +24.6 / +9.9 ps     +21.8 / +9.6 ps
Top: setup SS, hold FF          +55.6 / +2.4 ps     +17.4 / +9.8 ps
Skew through the hierarchy,     86.0 / 53.2 ps      96.2 / 54.3 ps
SS / FF
Port skew, core clock, SS       41.3 ps             21.3 ps
Clock-path transition, top      69.2 ps             67.0 ps
Workload power                  317.83 mW           368.86 mW
Energy per site-update          42.85 pJ            43.93 pJ
Static drop, top / tile         1.02% / 0.11%       1.16% / 0.13%
SLVT share, logic cells         2.9%                6.0%
Synthesized cells, tile / top   18,094 / 10,048     20,162 / 9,974
==============================  ==================  ==================

Both fast levels' final DEF, database and netlist are equal by MD5 in three
builds at ``THREADS=8``: the working build, a second build folder
(``make BUILD=... abacus_lbm_fast-final``) and this run (tile DEF
``5d208cc5...``, top DEF ``ea59fc1e...``).

An earlier clean-clone run of commit ``2b38588`` built the same files and
ended ``26 passed, 1 failed`` in 108 min. Every sign-off ended as above, but
``make signoff`` ran the grade's own checks as one step, whose log held the
inner miss line of the pending top utilization, so the step failed with exit
0. Commit ``30fab8d`` runs them as steps of their own.

Hand-off
--------

In the same clone, after commit ``89ab519`` (the grade's hand-off guard, which
had called every layout of the grade out of date), ``make THREADS=8
handoff-check handoff-fast-check handoff-fast-faults`` built both grades'
views in 4.7 min. Release 1.5's readback passed 38 checks and the grade's 38,
each with 22 views of 2 levels and the spare map, the grade's manifest naming
``1.2 GHz`` and 833 ps. The release's fault runs on the grade's views caught
14 of 14.

CI gave ``16 passed, 0 failed`` on a clean clone of commit ``2ba92a4`` with an
empty HOME, in 14.7 min, with the early checks of both fast levels.

Release 1.5
===========

Release 1.5 is a metal-only change on release 1.4's routed top
(``abacus_lbm_metal.rst``): word writes to STATUS, DEPTH and PROGRESS are
accepted and ignored, and DEPTH[7:4] reads REVISION 1. The tile is release
1.4's and signed off again. The changed top's whole sign-off
(``abacus_lbm-metal``) ends OPEN on the die-area goal alone, with the frozen
check passing. The own checks pass but for the top's utilization and the
AHB-Lite views against release 1.2, both in ``signoff/pending`` as in release
1.4.

Run
---

A clean clone of commit ``bcc2ede``, beside the project's shared folder so
that the sign-off's lock check ran, was built with
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from an empty build folder,
in one run of 45 min. The summary ended ``22 passed, 0 failed``.

==============================  ============================================
Step                            Result
==============================  ============================================
Tile and base top flows         tile 139 s, base top 213 s
Base digests                    4 of 4 layouts equal release 1.4's
Change (patched synthesis,      68 s; the route left no violation
stages, GDS, parasitics)
Tile sign-off                   SIGNOFF PASS, 26 passed, 636 s
Changed top's sign-off          SIGNOFF OPEN, 29 passed, goals open, 1,344 s
Scan shift                      tile 383 to 384 flops a chain, top 3,424
                                to 3,433, every chain through
Four-state after reset          patched RTL and final netlists pass
Pin offsets                     0 of 417 and 0 of 2,919 pairs differ
Targets                         all met but the top's utilization (pending)
Clock-path slew                 worst 69.2 ps (top, SS)
Flat timing                     every tile pair and the flat design, SS and FF
Clock skew                      86.0 ps (SS), 53.2 ps (FF)
Spare check                     tile as in release 1.4; top with the list's
                                used pins, 355 spares free (1.84%), reach
                                27.2 um
Connection list                 8 pins, 6 on cluster 17's spares, as the map
Masks                           431 shapes on M1 to M6 and V1 to V5
Views against release 1.4       11 checks pass
Patched bench, short runs       4 runs pass
Probe                           12 runs pass
AHB-Lite views against 1.2      miss at SS, TT and FF, as in release 1.4
                                (pending)
==============================  ============================================

Changed top's sign-off report lines::

    PASS  lock         2 of 2 items passed
    PASS  frozen       24 of 24 items passed       (cells 0, 0, 0, 0; nets rerouted 7)
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed       (port skew 41.3 ps)
    PASS  ir           2 of 2 items passed          (VDD 0.96%, VSS 1.02%)
    PASS  mutants      2 of 2 items passed          (28 of 30, 17 of 20)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  goals        9 of 10 items passed
            fail die_area_um2: 67074 (at most 54300) [open: ...]
    figures: setup_slack_ns=0.055629 hold_slack_ns=0.002434 power_mw=317.83 synth_cells=10048
    SIGNOFF OPEN abacus_lbm-metal (not signed off): 29 passed; open: goals

An earlier clean-clone run of commit ``0897806`` built the same files, by MD5,
and ended ``21 passed, 1 failed`` in 49 min: the changed top's sign-off
ended FAIL on the die-area goal, since the pending row named the base
configuration alone. Commit ``bcc2ede`` adds the row for ``abacus_lbm-metal``.

==============================  ==================  ==================
Figure                          Release 1.4         Release 1.5
==============================  ==================  ==================
Tile: setup SS, hold FF         +24.6 / +9.9 ps     +24.6 / +9.9 ps
Top: setup SS, hold FF          +55.6 / +2.4 ps     +55.6 / +2.4 ps
Skew, SS / FF                   86.0 / 53.2 ps      86.0 / 53.2 ps
Port skew, core clock, SS       41.3 ps             41.3 ps
Clock-path transition, top      69.2 ps             69.2 ps
Cells added, removed, moved,    n/a                 0, 0, 0, 0
resized
Nets rerouted                   n/a                 7, the list's 7
Workload power                  317.83 mW           317.83 mW
Static drop, top VDD / VSS      0.96% / 1.02%       0.96% / 1.02%
Mutants, top (all / control)    28 of 30, 17 of 20  28 of 30, 17 of 20
Spare cells free at the top     357                 355
==============================  ==================  ==================

Rebuild
-------

The changed top was built in the working folder and in both release clones
at ``THREADS=8``. Each build's final DEF, database and netlist agree by MD5,
and so do the base's, which also equal the committed digests:

=================================  ======================================
File                               MD5
=================================  ======================================
``abacus_lbm_metal/6_final.def``   ``387df6fd0d48e92efd9b1b9acdc42515``
``abacus_lbm_metal/6_final.odb``   ``013d85486b33f76302b223e1d27d8303``
``abacus_lbm_metal/6_final.v``     ``f99a537fe6a13d82cecabb2173355cfe``
=================================  ======================================

Hand-off and fault runs
-----------------------

In the same clone, after the hand-off readback's fix for port nets
(``2399238``, a script that no stage reads), ``make THREADS=8 handoff
handoff-check`` built the views of the tile and the changed top with the spare
map, which marks cluster 17 used, and read every one back without a miss: 38
checks passed, and the manifest read the map back with 16 and 21 clusters.
``make handoff-faults`` caught 14 of 14 bad views. In the clone of
``0897806`` the lost-net fault had ended in the readback's own error on a
port net, ``ahb_addr[0]``, which the first entry of release 1.5's
parasitics names, and was counted as missed; that fix names the net.

The change's own fault runs were run in the working folder on the same files:

=================================  ==============================================
Run                                Result
=================================  ==============================================
``make metal-base-check-fault``    a base DEF with one point moved by 36 nm
                                   caught
``make metal-frozen-fault``        ``_10177_`` routed again, caught by frozen on
                                   every layer that it crosses
``make metal-masks-fault``         an M9 shape moved, a cell moved, and the base
                                   against itself, all caught
``make metal-list-check-fault``    a cluster outside the map, a core_clk
                                   cluster, a pin named twice and a line of
                                   three fields, all caught
``make metal-spare-check-fault``   a used pin on another net, a free spare's
                                   input on a logic net, a list that uses every
                                   spare (share and reach), all caught
``make metal-views-faults``        13 passed, 0 failed: 8 faults caught and 5
                                   good inputs passed
``make metal-sim-faults``          the short runs on the release 1.4 decode and
                                   the probe on a word loaded every cycle, both
                                   caught
=================================  ==============================================

``signoff lock`` passed in the release run (``lock 2 of 2``) and passes on the
working tree.

CI on a clean clone of commit ``d99f2c7`` (the release records on top of
``bcc2ede`` and the hand-off fix) with an empty HOME gave ``11 passed, 0
failed`` in 12.4 min, with the patched bench's short runs on the patched RTL
and the connection list's check and its fault runs.

Release 1.4
===========

Release 1.4 builds both levels from RTL with the run-progress change written
into the RTL and spare cells at both levels (``spare_cells.rst``). It is the
frozen base of the next change, a metal-only ECO on those spares. The tile is
signed off. The top's whole sign-off ends OPEN on the die-area goal alone.
The own checks pass but for the top's utilization, which stands in
``signoff/pending``, and the comparison of the top's AHB-Lite views with
release 1.2's, which missed its 10 ps bound and was added to the pending list
after the run.

Run
---

A clean clone of commit ``10ce6e2`` was built with
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from an empty build folder,
in one run of 50 min. The summary ended ``14 passed, 1 failed``, the failed
step being the AHB-Lite views.

==============================  ============================================
Step                            Result
==============================  ============================================
Tile flow                       144 s
Top flow                        192 s
Tile sign-off                   SIGNOFF PASS, 25 passed, 610 s
Top sign-off                    SIGNOFF OPEN, 27 passed, goals open, 1,669 s
Scan shift                      tile 383 to 384 flops a chain, top 3,424
                                to 3,433, every chain through
Four-state after reset          RTL and final netlists pass
Pin offsets                     0 of 417 and 0 of 2,919 pairs differ
Targets                         all met but the top's utilization (pending)
Clock-path slew                 worst 69.2 ps (top, SS)
Flat timing                     every tile pair and the flat design, SS and FF
Clock skew                      86.0 ps (SS), 53.2 ps (FF)
Spare check                     every item at both levels
AHB-Lite views                  miss at SS, TT and FF (up to +141.7 ps)
==============================  ============================================

Top sign-off report lines::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed          (VDD 0.96%, VSS 1.02%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed          (28 of 30, 17 of 20)
    OPEN  goals        4 of 5 items passed
            fail die_area_um2: 67074 (at most 54300) [open: ...]
    figures: setup_slack_ns=0.055629 hold_slack_ns=0.002435 power_mw=317.83 cell_area_um2=2634.3
    SIGNOFF OPEN abacus_lbm (not signed off): 27 passed; open: goals

The clone sits outside the project's shared folder, so the sign-off's lock
check was not applicable there. ``signoff lock`` passes on the working tree
(``LOCK PASS``).

==============================  ==================  ==================
Figure                          Release 1.3         Release 1.4
==============================  ==================  ==================
Tile: setup SS, hold FF         +27.4 / +10.8 ps    +24.6 / +9.9 ps
Top: setup SS, hold FF          +24.0 / +10.5 ps    +55.6 / +2.4 ps
Skew, SS / FF                   93.5 / 53.6 ps      86.0 / 53.2 ps
Clock-path transition, top      68.0 ps             69.2 ps
Cells: top, engine              19,810, 181,994     19,261, 180,805
Spare cells: tile, top          none                272, 357
Top repair, hold, port buffers  8,974               8,337
Workload power                  318.05 mW           317.83 mW
Static drop, top VDD / VSS      0.96% / 1.02%       0.96% / 1.02%
Top utilization                 16.6%               16.3% (16.6% with spares)
Top chains                      3,379 to 3,412      3,424 to 3,433
==============================  ==================  ==================

Rebuild
-------

Each level was built twice from the same sources at ``THREADS=8``: the tile
in the release clone and in a scratch build folder of the same commit's
stages, the top in the release clone and in a second folder from the release
clone's sources on the same tile views. The final DEFs and databases agree by
MD5:

================  ======================================  ======================================
Level             6_final.def                             6_final.odb
================  ======================================  ======================================
``collide_tile``  ``c992b63abef489add6d618d6383b765a``    ``aca01cb8140bd3512d443dbe30428a92``
``abacus_lbm``    ``abb6ecbb4eb0799872effc1873a1bf96``    ``2e24330f9ecabee918618d142ac84c4b``
================  ======================================  ======================================

Hand-off and later runs
-----------------------

In the same clone, ``make THREADS=8 handoff handoff-check`` built the views of
both levels with the spare map and read every one back without a miss: 38
checks passed, and the manifest's readback of the spare map found 16 and 21
clusters with every cell's master as the map gives it (``handoff.rst``). The
abstracts of both levels keep release 1.3's pins and outline
(``compare_views.py lef``: 1,347 pins of the tile and 1,185 of the top, and
both outlines, equal; obstructions not compared).

A later command in that clone ran at ``THREADS=4`` and rebuilt the tile's
stages there before it was stopped, so the fault runs below read the first
build's tile files (``release7_build``, the same MD5 sums) and the second
build's placed top. They were run from the working tree, with its sources
equal to ``10ce6e2`` but for documents:

=================================  ==============================================
Run                                Result
=================================  ==============================================
``make spare-check-faults``        both faults caught (a spare input on a logic
                                   net, a cluster moved by 40 um)
``make spare-check-top-placed``    complete, reach (worst 25.60 um), gates and
                                   ties pass on the placed top
``make top-ahb-views-fault``       the raised ``ahb_write`` arc caught
``make handoff-spare-map-fault``   the map with another NAND2 master caught
``make progress-probe``            12 runs pass; its fault run (the word loaded
                                   in every cycle) caught
=================================  ==============================================

CI on a clean clone of commit ``b9e7e14`` (the release records on top of
``10ce6e2``) with an empty HOME gave ``9 passed, 0 failed`` in 14.4 min,
with the spare items of the placed tile (``tile_spares``) and their fault run
among its steps.

Release 1.3 still builds from commit ``ba71302``, where its ECO stages,
patches and sign-off configuration stand, and release 1.2 from ``a835556``.

Release 1.3
===========

Release 1.3 is release 1.2 with the run-progress ECO (PROGRESS and STATUS[4]
DONE, ``abacus_lbm_progress.rst``). Release 1.2's sources, locked as they
stood at commit ``a835556``, rebuild its databases exactly; the ECO's RTL and
bench changes are patches in ``eco/progress/``, and its stages add new cells to
release 1.2's routed top. The tile is signed off. The ECO top's whole sign-off
ends OPEN on the die-area goal alone, with the frozen check passing; the
comparison of the top's timing views with release 1.2's misses its 5 ps bound
and stands in ``signoff/pending``, with the top's utilization.

Run
---

A clean clone of commit ``d271c70`` was built with
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from an empty build folder,
in one run of 71 min (4,247 s over the steps, 8 threads). The summary ended
``24 passed, 0 failed``.

==============================  ============================================
Step                            Result
==============================  ============================================
Tile flow                       120 s; the same final DEF, abstract and
                                Liberty as release 1.2's release run
Top flow (release 1.2)          168 s; the same final DEF as release 1.2's
Tile sign-off                   SIGNOFF PASS, 25 passed, 615 s
Top sign-off (release 1.2)      SIGNOFF OPEN, 27 passed, goals open, 1,312 s
Own checks, release 1.2 top     all pass (top utilization pending), with
                                release 1.2's figures
ECO flow                        89 s; 887 logic cells added; setup +21.8 ps
                                (SS), hold +11.2 ps (FF) in the flow
ECO top sign-off                SIGNOFF OPEN, 28 passed, goals open, 1,409 s
Own checks, ECO top             scan shift, four-state (patched RTL and
                                netlist), pin offsets, targets (top
                                utilization pending), clock-path slew, flat
                                timing and skew: all pass
Views against release 1.2       tile views and top LEF equal; top Liberty
                                up to 123.5 ps off (pending)
==============================  ============================================

ECO top sign-off report lines::

    PASS  frozen       7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed          (VDD 0.96%, VSS 1.02%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  goals        8 of 9 items passed
            fail die_area_um2: 67074 (at most 54300) [open: ...]
    figures: setup_slack_ns=0.024041 hold_slack_ns=0.010489 power_mw=318.05 cell_area_um2=2649
    SIGNOFF OPEN abacus_lbm-progress (not signed off): 28 passed; open: goals

Own checks on the ECO layout, from the same run::

    check top_scan_shift pass 8 chains of abacus_lbm shift through, 3379 to 3412 flops
    check clock_skew_SS pass 93.5 ps over 27028 core_clk clock pins at SS, at most 100.0 ps
    check clock_skew_FF pass 53.6 ps over 27028 core_clk clock pins at FF, at most 100.0 ps
    check clock_slew pass 9 limited clock trees within their limits, 0 without a limit; worst 68.0 ps (abacus_lbm func SS)
    check top_utilization miss 16.6% final, 2649 um2 of the top's 19810 cells in 15911 um2 of free area, at least 52%
    check progress_tile_views pass 5 views equal to tile_views_release_1_2.sha256
    check progress_top_lef pass 1185 pins and the outline equal, obstructions not compared
    check progress_top_liberty_ss miss 135 of 7058 tables over 5 ps, 0 arcs unmatched

Against release 1.2:

======================================  ==================  ==================
Figure                                  Release 1.2         Release 1.3
======================================  ==================  ==================
Top: setup SS, hold FF                  +25.6 / +10.5 ps    +24.0 / +10.5 ps
Skew, SS / FF                           93.3 / 53.9 ps      93.5 / 53.6 ps
Clock-path transition, top              68.0 ps             68.0 ps
Cells: top, engine                      18,923, 181,107     19,810, 181,994
Workload power                          317.91 mW           318.05 mW
Static drop, top VDD / VSS              0.96% / 1.02%       0.96% / 1.02%
Top utilization                         16.0%               16.6%
Top chains                              3,377 to 3,386      3,379 to 3,412
======================================  ==================  ==================

The run was followed in the same clone by ``make THREADS=8 handoff
handoff-check``, which built the views of the tile and the ECO top and read
every one back without a miss, 38 checks passed (``handoff.rst``), by ``make
progress-cells progress-cells-fault`` and by the pictures. The frozen check
alone on the first placed ECO database (``make progress-frozen-placed``)
stopped in that clone in its netlist reader, on a tap buffer and its net of
one name; the stage was changed to rename such nets in the placed DEF alone
(commit ``b8e42a3``), which left every database's MD5 sum as it was, and
the check then passed on that DEF in the working build, whose ECO layout has
the same MD5 sums as the clone's: ``cells_added=424 cells_removed=0
cells_moved=0 nets_rerouted=135``. ``make progress-probe`` passed its 12 runs
on the same sources. CI on clean clones with an empty HOME gave 9 passed, 0 failed: of commit
``ee34955`` in 21.8 min beside the release run, and of commit ``2c4a994`` in
20.3 min alone, of which the ECO configuration's lock, design, bench and
mutants took 434 s.

Release 1.2's design stays buildable from commit ``a835556``.

Release 1.2
===========

Release 1.2 is the design as built by the release run below. It removes
buffers that the function does not need, and changes neither the RTL nor the
constraints: the scan chains of both levels follow the clock-gate branches,
and the registers that take the read stream hang on an early tap of the top's
register tree (``abacus_lbm.rst``, ``abacus_lbm_cells.rst``). The tile is signed
off. The top's whole sign-off ends OPEN on the die-area goal alone, listed in
``signoff/pending`` with the top's utilization among the project's own checks.

Run
---

A clean clone of commit ``2be8081`` was built with
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from an empty build folder,
in one run of 45 min (2,716 s over the steps, 8 threads). The summary ended
``13 passed, 0 failed``.

==============================  ============================================
Step                            Result
==============================  ============================================
Tile flow                       120 s; 18,094 synthesized cells, 20,273
                                placed cells without fillers and taps
Top flow                        167 s; setup +22.9 ps (SS), hold +11.2 ps
                                (FF) in the flow's own report; route and
                                ECO route with no violation
Tile sign-off                   SIGNOFF PASS, 25 passed (lock not applicable
                                outside the project folder), 615 s
Top sign-off                    SIGNOFF OPEN, 27 passed, goals open, 1,500 s
Own checks                      scan shift of both levels, four-state (RTL
                                and netlists), pin offsets, targets (top
                                utilization pending), clock-path slew, flat
                                timing and skew: all pass
==============================  ============================================

Top sign-off report lines::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed          (VDD 0.96%, VSS 1.02%)
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        4 of 5 items passed
            fail die_area_um2: 67074 (at most 54300) [open: ...]
    figures: setup_slack_ns=0.025587 hold_slack_ns=0.010489 power_mw=317.91 die_area_um2=67074 cell_area_um2=2552.9
    SIGNOFF OPEN abacus_lbm (not signed off): 27 passed; open: goals

Tile sign-off::

    figures: setup_slack_ns=0.027431 hold_slack_ns=0.010796 power_mw=13.818 cell_area_um2=2926.6
    SIGNOFF PASS collide_tile: 25 passed

Own checks, from the same run::

    check tile_scan_shift pass 8 chains of collide_tile shift through, 379 to 380 flops
    check top_scan_shift pass 8 chains of abacus_lbm shift through, 3377 to 3386 flops
    check clock_slew pass 15 limited clock trees within their limits, 0 without a limit; worst 68.0 ps (abacus_lbm func SS)
    check clock_skew_SS pass 93.3 ps over 26972 core_clk clock pins at SS, at most 100.0 ps
    check clock_skew_FF pass 53.9 ps over 26972 core_clk clock pins at FF, at most 100.0 ps
    check design_slvt pass 2.7% SLVT, 4910 of 181107 logic cells of the top with its 8 tiles, at most 28%
    check top_utilization miss 16.0% final, 2553 um2 of the top's 18923 cells in 15911 um2 of free area, at least 52%

Against release 1.1:

======================================  ==================  ==================
Figure                                  Release 1.1         Release 1.2
======================================  ==================  ==================
Tile: setup SS, hold FF                 +26.4 / +9.7 ps     +27.4 / +10.8 ps
Top: setup SS, hold FF                  +50.4 / +11.1 ps    +25.6 / +10.5 ps
Skew, SS / FF                           90.5 / 52.8 ps      93.3 / 53.9 ps
Clock-path transition, top              66.3 ps             68.0 ps
Cells: tile, top, engine                21,162, 20,529,     20,273, 18,923,
                                        189,825             181,107
Top's repair, hold and port buffers     10,106              8,511
Hold buffers in each tile               1,671               932
Workload power                          319.43 mW           317.91 mW
Logic power (tiles and top cells)       121.10 mW           119.59 mW
Static drop, top VDD / VSS              0.96% / 1.02%       0.96% / 1.02%
Top utilization                         17.0%               16.0%
======================================  ==================  ==================

The run was followed in the same clone by ``make THREADS=8 handoff
handoff-check``, which read every view back without a miss, 38 checks passed
(``handoff.rst``), and by ``make power-split``. A later ``make`` of the
pictures in that clone with ``THREADS=4`` changed the stamps' words and began
to rebuild the tile; it was stopped, and the pictures and the cell counts
(``make abacus_lbm-cells collide_tile-cells``) were made from the clone's
final files through a working tree, with ``-o`` on the layouts, so that
nothing was rebuilt. The files that the tile's rebuild had rewritten before it
was stopped came out identical to the run's (the same MD5 sums for its
netlist and placed DEF). CI on a clean clone of commit ``2be8081`` with an
empty HOME gave 8 passed, 0 failed in 852 s.

An earlier release run, of commit ``585f074`` with the ports buffered before
global placement, passed its tile sign-off and was stopped during the top's,
when a trial showed that the top comes out with 1,135 fewer cells with the
ports buffered after the tree (``abacus_lbm.rst``). Its figures are not used.

Release 1.1's design stays buildable from commit ``32a94bf``.

Release 1.1
===========

Release 1.1 is the design as built by the release run below. The tile is signed
off. The top's whole sign-off ends OPEN: every check passes, and the one open
item is the die-area goal, listed in ``signoff/pending`` with the top's
utilization among the project's own checks; ``doc/floorplan.rst`` derives why
no upright one-row floorplan reaches either.

Run
---

A clean clone of commit ``32a94bf`` was built with
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from an empty build folder,
in one run of 41 min (2,468 s real time, 8 threads). The summary ended
``13 passed, 0 failed``.

==============================  ============================================
Step                            Result
==============================  ============================================
Tile flow                       125 s; 18,094 synthesized cells, setup
                                +20.7 ps in the flow's own report
Top flow                        175 s; setup +52.7 ps (SS), hold +11.7 ps
                                (FF) in the flow's own report; route and
                                ECO route with no violation
Tile sign-off                   SIGNOFF PASS, 25 passed (lock not applicable
                                outside the project folder), 616 s
Top sign-off                    SIGNOFF OPEN, 27 passed, goals open, 1,289 s
Own checks                      scan shift of both levels, four-state (RTL
                                and netlists), pin offsets, targets (top
                                utilization pending), clock-path slew, flat
                                timing and skew: all pass
==============================  ============================================

Top sign-off report lines::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed          (VDD 0.96%, VSS 1.02%)
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        4 of 5 items passed
            fail die_area_um2: 67074 (at most 54300) [open: ...]
    figures: setup_slack_ns=0.050428 hold_slack_ns=0.011087 power_mw=319.43 die_area_um2=67074 cell_area_um2=2699.9
    SIGNOFF OPEN abacus_lbm (not signed off): 27 passed; open: goals

Own checks, from the same run::

    check clock_slew pass 15 limited clock trees within their limits, 0 without a limit; worst 66.3 ps (abacus_lbm func SS)
    check clock_skew_SS pass 90.5 ps over 26972 core_clk clock pins at SS, at most 100.0 ps
    check clock_skew_FF pass 52.8 ps over 26972 core_clk clock pins at FF, at most 100.0 ps
    check top_utilization miss 17.0% final, 2700 um2 of the top's 20529 cells in 15911 um2 of free area, at least 52%
    check top_scan_shift pass 8 chains of abacus_lbm shift through, 3377 to 3386 flops

``make THREADS=8 handoff handoff-check`` then ran in the same clone and read
every view back without a miss, 38 checks passed (``handoff.rst``). The
pictures in ``doc/images`` of the top were drawn from this clone's layouts
(``make doc/images/abacus_lbm_placed.png doc/images/abacus_lbm_routed.png``),
and ``make abacus_lbm-cells`` counted its cells (``abacus_lbm_cells.rst``).
CI on a clean clone of commit ``2e071b2``, which holds this record, with an
empty HOME gave 8 passed, 0 failed.

Release 1.0
===========

Release 1.0 is the design as built by the release run below. It is not signed
off: the top's sign-off ends FAIL on the slew of about twenty long nets and on
two DRC markers, and the utilization and die-area goals are missed, as the
floorplan document derives. The tile is signed off.

Run
---

A clean clone of commit ``1cefc78`` was built with
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from an empty build folder.
Its top came out 230 ps short at SS after the ECO stage (``abacus_lbm.rst``).
The clone was then updated to commit ``d371639``, which changes only the ECO
script, and the same command was run again. Make's content stamps rebuilt the
top from its ECO stage on and every sign-off step and own check ran again.
``signoff/abacus_lbm_power.toml`` was regenerated by make in the clone with the
content that commit ``3a2f01c`` carries. The figures below are those of the
second run.

==============================  ============================================
Step                            Result
==============================  ============================================
Tile flow                       unchanged from the first run (18,094
                                synthesized cells, 3,006.8 um2 placed)
Top flow                        setup +65.5 ps (SS), hold +7.8 ps (FF) in the
                                flow's own report; route with no violation
Tile sign-off                   SIGNOFF PASS, 25 passed (lock not applicable
                                outside the project folder)
Top sign-off                    SIGNOFF FAIL: drc, electrical failed; goals
                                open; 25 passed
Own checks                      11 passed, 2 failed (top sign-off and
                                clock-path slew)
Run time                        53 min (second run, real time, 8
                                threads)
==============================  ============================================

Top sign-off report lines::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed          (VDD 0.96%, VSS 1.02%)
    PASS  routing      6 of 6 items passed
    FAIL  electrical   fail slew/func/SS: 23 pins over; worst _19075_/B1 0.5715 ns (at most 0.32)
    FAIL  drc          fail rule/V0.M1.AUX.3: 2 ... at (10.61, 29.02), (135.91, 79.52) in abacus_lbm
    OPEN  goals        fail die_area_um2: 67074 (at most 54300)
    figures: setup_slack_ns=0.094631 hold_slack_ns=0.004413 power_mw=319.26 die_area_um2=67074 cell_area_um2=2690.5

The pending list at commit ``d371639`` held the utilization and die-area
misses only, so the electrical and DRC misses made the verdict FAIL rather
than OPEN. They now stand in ``signoff/pending`` with their figures.

``make handoff handoff-check`` then ran in the same clone and read every view
back without a miss (``handoff.rst``). CI on a clean clone of commit
``88d1923`` with an empty HOME gave 8 passed, 0 failed.
