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
