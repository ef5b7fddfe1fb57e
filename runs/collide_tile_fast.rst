Collide tile, 1.2 GHz grade
===========================

The grade closes the tile at 833 ps at SS (1.2 GHz), with the release's
uncertainty (30 ps setup, 8 ps hold) and 5% derates. This record starts from
release 1.5's routed tile and follows the changes that take it there.

Slack survey of release 1.5
---------------------------

The survey times release 1.5's routed tile alone at SS, from
``build/collide_tile/6_final.odb`` and its extraction ``6_final.spef`` (the
final stage's own, one RC set, as ASAP7 has; the header names no corner) with
``constraints/collide_tile_func.sdc``, read again after the wires as the final
stage does. It lists every setup endpoint with less than 110 ps of slack at
943 ps::

    make -f Makefile -f flow/slack_survey.mk THREADS=4 slack-survey-tile

``scripts/slack_survey.tcl`` writes ``build/own_checks/slack_survey/collide_tile.csv``
and ``scripts/slack_histogram.py`` the table in ``collide_tile.txt``. The list
equals a walk over all 6,766 endpoints of the timer, and its worst equals the
timer's worst.

The timer gives +18.1 ps here, as the final stage's report does; sign-off,
which extracts afresh, gave +24.6 ps. The order differs too: the worst path
here ends in the squares (``stage4_term_speed``), 0.5 ps ahead of the
equilibrium brackets, which sign-off named.

At 833 ps a register path loses all 110 ps. A port path loses 110 ps less the
shrink of its outside budget, and the tile's SDC gives its budgets as shares of
the period: 44 ps for the result bus (60%), 49.5 ps for the site stream (55%),
88 ps for ``scan_out`` (20%) and 110 ps for the row-buffer pins (fixed times).

Slack at 943 ps, 445 endpoints::

    Register paths: 441                     Port paths: 4
      +10 to +20      6                       +80 to +90     1
      +20 to +30     59                       +90 to +100    1
      +30 to +40    154                       +100 to +110   2
      +40 to +50     65
      +50 to +60     37
      +60 to +70     29
      +70 to +80     34
      +80 to +90     19
      +90 to +100    22
      +100 to +110   16

=====================  ========  =========  ==========  ====  ==========
Group                  Kind      Endpoints  At 943 ps   Loss  At 833 ps
=====================  ========  =========  ==========  ====  ==========
equilibrium_brackets   register  205        +18.6       110   -91.4
squares                register  49         +18.1       110   -91.9
relaxation             register  140        +21.3       110   -88.7
moments                register  47         +23.0       110   -87.0
port_scan_out          port      4          +82.6       88    -5.4
=====================  ========  =========  ==========  ====  ==========

Every register path in the list fails at 833 ps, by up to 92 ps. No site
stream, result bus, row-buffer or configuration port is in the list: the worst
of them keep over 110 ps.

The groups, with their worst paths at 943 ps:

* Equilibrium brackets (``collision_brackets`` and ``collision_equilibrium``),
  205 endpoints: 83 brackets (``stage4_*`` to ``stage5_bracket_axis``,
  ``_diagonal``) and 122 deviations (``stage5_bracket_*`` to
  ``stage6_deviation``).
  ``stage5_bracket_rest[11]`` to ``stage6_deviation[16]`` +18.6 ps,
  ``stage4_square_x[4]`` to ``stage5_bracket_axis[57]`` +19.3 ps,
  ``stage5_bracket_axis[42]`` to ``stage6_deviation[67]`` +19.5 ps.
* Squares (``collision_squares``, ``stage3_momentum_*`` to ``stage4_term_speed``,
  ``_square_sum``, ``_square_difference``), 49 endpoints:
  ``stage3_momentum_y[1]`` to ``stage4_term_speed[15]`` and ``[17]`` +18.1 ps,
  to ``[16]`` +18.4 ps.
* Relaxation (``collision_relaxation``, ``stage6_deviation`` and
  ``stage6_omega_digits`` to ``out_data``), 140 endpoints:
  ``stage6_deviation[89]`` to ``out_data[90]`` +21.3 ps, ``[17]`` to
  ``out_data[27]`` +22.3 ps, ``[34]`` to ``out_data[43]`` +22.5 ps.
* Moments (``collision_moments``, ``u_pull.pull_populations`` to
  ``stage3_density`` and ``stage3_momentum_*``), 47 endpoints:
  ``pull_populations[48]`` to ``stage3_momentum_x[1]`` +23.0 ps,
  ``[80]`` to ``stage3_density[8]`` +26.7 ps.
* Port paths, 4: the chains' lockup latches to ``scan_out[1]`` +82.6 ps,
  ``[0]`` +92.0 ps, ``[3]`` +107.7 ps, ``[4]`` +108.8 ps.

Planned fixes:

* The four collision cones (equilibrium brackets, squares, relaxation,
  moments): SLVT cells on the critical cones, chosen by synthesis under the
  leakage price; SLVT flops on the worst paths where logic alone is not enough,
  with sizing and placement for the rest. They need about 92 ps each, a tenth of
  the period. The flow reads the SEQ Liberty of the first threshold only
  (``flow/common/setup.tcl``, ``kit_liberty``, the flat reader), so SLVT flops
  and clock gates need ``SEQ_SLVT`` read in every session that times the tile.
* Port paths (``scan_out``): sizing and placement of the lockup latches and
  their output wires, 5.4 ps short if the budget stays at 20% of the period.
  These ports carry data in shift mode alone, so the budget may move instead.

Run 1: synthesis at 833 ps, release 1.5's settings otherwise
------------------------------------------------------------

This run was started while the survey above was still being written, and the
survey was committed (``0654826``) before the top's first run. The first run
changes only what the grade must change: the constraints at
833 ps (``constraints/collide_tile_fast_*.sdc``), release 1.5's patched
sources, and the floorplan stage of the grade
(``flow/collide_tile_fast/floorplan.tcl``), which takes the side, every pin and
every spare cell from release 1.5's abstract and floorplan. Synthesis keeps
the tile's leakage price (0.2) and its 10% margin, and layout repair stays in
LVT, as in release 1.5. Flops, latches and clock gates stay LVT::

    make THREADS=8 collide_tile_fast-abstract collide_tile_fast-gds

Synthesis at 833 ps rebuilds the collision's cones rather than only swapping
thresholds. It meets the clock by its own estimate with 2 ps to spare, at
20,162 cells against 18,094 (+11.4%), 2,679 um2 against 2,486 (+7.7%), and
2,884 SLVT cells (14.3%) against 1,713 (9.5%). The side stays 69.66 um, so the
utilization with scan comes to 62.1%, 4.1 points over the 58% at which
release 1.5's floorplan sizes the die:

.. code-block:: text

    floorplan: cell area 2918.4 um2 with scan, die 69.66 um a side from release 1.5, utilization 62.1%, +4.1 points over 58%
    floorplan: 1345 pins at release 1.5's places
    floorplan: 272 spares at release 1.5's places

==============  =========  ==========  ============  =============
Stage           WNS (ps)   Cells       SLVT cells    SLVT share
==============  =========  ==========  ============  =============
Synthesis       met        20,162      2,884         14.3%
Floorplan       +99.7      20,434      2,881         14.1%
Placement       +33.6      20,898      1,400         6.7%
Clock tree      +16.2      21,977      1,363         6.2%
Global route    +15.1      22,269      1,358         6.1%
Final           +14.7      39,787      2,148         5.4%
==============  =========  ==========  ============  =============

The stage figures are the stages' own reports at SS with OCV, uncertainty,
scan and clock gates in; the final count holds fill and decap cells. Placed
timing (+33.6 ps) was inside 5% of the period before the clock tree, so the
run went on to routing unchanged. The SLVT share falls at global placement,
because timing-driven placement and repair resize cells and layout repair
takes no SLVT cell, so a resized SLVT cell comes back as LVT. The share stays
far under the 28% limit at every stage; the final logic cells hold 6.1% SLVT
(``make fast-own-checks``).

The whole sign-off of ``signoff/collide_tile_fast.toml`` on this layout
(``signoff run``, before the release run) passed 26 checks and failed only
``record``, which needs a recorded run. Release 1.5's column is its release
run's sign-off:

==========================  ===============  ===============
Figure                      Release 1.5      1.2 GHz grade
==========================  ===============  ===============
Period                      943 ps           833 ps
Setup slack, SS             +24.6 ps         +21.8 ps
Hold slack, FF              +9.9 ps          +9.6 ps
Port skew                   13.5 ps          9.5 ps
Clock-path transition       37.2 ps          38.3 ps
Utilization (sign-off)      62.9%            68.0%
Workload power              13.8 mW          16.7 mW
Static drop                 0.11%            0.13%
==========================  ===============  ===============

The worst path now runs from ``stage3_momentum_x[1]`` to
``stage4_term_speed[16]`` (+21.8 ps), in the squares, and the brackets follow
at +22.0 ps. The collision's cones therefore gained about 113 ps each from the
restructured synthesis, against the 85 ps (9.6%) that the data path needed.
No SLVT flop or clock gate was needed, so the flow still reads the first
threshold's sequential library alone, and the scan-out ports, which the
survey put 5.4 ps short, pass with the rest.

The fast abstract equals release 1.5's byte for byte
(``make fast-compare-tile``: size 69.66 um, 1,345 signal pins equal in
direction, layer and shape).

Sign-off in the release run
---------------------------

The release run of commit ``30fab8d`` (``release.rst``) built run 1's layout
again, equal by MD5, and ended ``SIGNOFF PASS collide_tile-fast: 26 passed``,
with the figures of the table above. The mutants check leaves release 1.5's
one survivor (``tile_window.sv``, the reset value of ``east_south_flush``).
