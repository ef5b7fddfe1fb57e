Physical checks of the final layouts
====================================

This record holds the project's own physical checks on the final tile and top,
and the fault runs that show each check failing on a bad input. The machine's
sign-off is not part of it.

The checks ran on commit ``bf53bbf``. The check scripts, ``flow/signoff.mk``
and this record were not committed then. Of ``flow/abacus_lbm.mk`` the commit
held the flat and skew targets but for one changed ``grep`` line.

Inputs
------

The checks read copies of the final files, taken after the top's final report
had written its parasitics, so that a new layout could not land between two
checks. The copies lie in ``build/own_checks/physical_inputs/`` with their
hashes, and the files in ``build/`` still had the same hashes when the last
check ended.

=============================  ========  ====================
File                           Written   SHA-256, first 16
=============================  ========  ====================
``collide_tile/6_final.def``   03:08:50  ``27d4c93d569c70a4``
``collide_tile/6_final.v``     03:08:50  ``038a7a2f4dd473fd``
``collide_tile/6_final.spef``  03:08:52  ``682661314aa2e9b1``
``collide_tile/3_place.def``   03:07:52  ``d1f1223e53b0a507``
``abacus_lbm/6_final.def``     03:51:07  ``2906f435072bacf9``
``abacus_lbm/6_final.v``       03:51:07  ``2e6837c0be11408c``
``abacus_lbm/6_final.spef``    03:52:03  ``84f42a74fe7b2bc9``
``abacus_lbm/3_place.def``     03:47:44  ``1b4c8ed4019112ee``
=============================  ========  ====================

Commands
--------

Each command below was given the copies through the variables listed in
``build/own_checks/physical_inputs/make_variables.txt``, except ``pin-offsets``,
which read ``build/`` itself so that the generated page names the real files::

    make check-targets
    make pin-offsets
    make clock-slew
    make abacus_lbm-flat
    make abacus_lbm-skew
    make physical-check-faults

Logs are in ``build/own_checks/logs/``, the layout sessions' logs and reports in
``build/own_checks/flat/`` and ``build/own_checks/clock_slew/``, and the fault
runs in ``build/own_checks/faults/``. No command rebuilt a stage.

Design targets
--------------

``scripts/check_targets.py`` counts SLVT among the logic cells, leaving out
fill, decap and taps, and counts the whole design as the top's own cells plus
eight times the tile's. Utilization is judged on the final layouts as a floor,
since the target is the density for which the outline was sized, and the
placed figure stands beside it. The bus latency counts the registers on every
bit from the top's west ``result_bus_in`` pins to its east ``result_bus_out``
pins through both final netlists, and checks that the pins lie on those edges.

=====================  ===========================================  ===========  =======
Item                   Measured                                     Target       Verdict
=====================  ===========================================  ===========  =======
SLVT, tile             2.8% (593 of 20,964)                         at most 28%  pass
SLVT, top's own        3.5% (773 of 22,393)                         at most 28%  pass
SLVT, whole design     2.9% (5,517 of 190,105)                      at most 28%  pass
Tile outline           69.660 x 69.660 um                           square       pass
Tile utilization       63.6% final, 59.0% placed                    58%          pass
Top utilization        36.2% final, 27.9% placed, of 7,960 um2      52%          miss
Channels               7 channels of 2.052 um                       at most 10   pass
Bus latency            8 registers on each of 265 bits              at most 11   pass
=====================  ===========================================  ===========  =======

The top's miss is the one that ``signoff/pending`` already lists, where its
figure is still the placed one. A band of two points round the target, judged
on the final layouts, would miss the tile at 63.6% as well.

Pin offsets
-----------

``make pin-offsets`` found all 417 pin pairs of the tile at equal heights and
on the same layer, the abstract's 834 pins where the tile's layout has them,
and every pair of the seven tile boundaries in the top on one net, one layer
and one height, with channels of 2.052 um. It wrote ``doc/pin_offsets.rst``
again, with the same content as before.

Clock-path slew
---------------

No file in ``constraints/`` sets ``set_max_transition -clock_path``, so the
check had nothing to judge and passes with that reason. It still measured every
pin of each clock tree, the sinks included, on the final layout with its
parasitics, in a session for each level, mode and corner:

==============  =====  ======  ==========  =====  ========
Level           Mode   Corner  Clock       Pins   Worst ps
==============  =====  ======  ==========  =====  ========
collide_tile    func   SS      core_clk    3,380  76.8
collide_tile    func   TT      core_clk    3,380  65.3
collide_tile    func   FF      core_clk    3,380  61.3
collide_tile    shift  SS      core_clk    3,380  76.8
collide_tile    shift  TT      core_clk    3,380  65.3
collide_tile    shift  FF      core_clk    3,380  61.3
abacus_lbm      func   SS      core_clk    3,201  144.6
abacus_lbm      func   SS      fabric_clk  219    105.5
abacus_lbm      func   TT      core_clk    3,201  137.9
abacus_lbm      func   TT      fabric_clk  219    101.0
abacus_lbm      func   FF      core_clk    3,201  135.6
abacus_lbm      func   FF      fabric_clk  219    100.0
abacus_lbm      shift  SS      shift_clk   3,420  144.6
abacus_lbm      shift  TT      shift_clk   3,420  137.9
abacus_lbm      shift  FF      shift_clk   3,420  135.6
==============  =====  ======  ==========  =====  ========

The tile's worst pin is the clock pin of ``u_row_delay.u_write_gate.u_icg``, the
top's the input of ``clkbuf_2_0_0_core_clk``. The top's tree ends at the tiles'
clock pins, and the tile's own tree is measured at the tile level.

Flat timing between tiles
-------------------------

Each corner ran in a session of its own, on both final netlists linked flat
with the top's parasitics and the tile's read once for each of the eight tiles.
Every driver with a load had parasitics, and the 160 without drive nothing. The
row-buffer macro has a typical view alone, which stands for both corners. Slack
is the worst over the 426 paths of each pair.

=========  ========  ========  ========  ========
Pair       Setup SS  Hold SS   Setup FF  Hold FF
=========  ========  ========  ========  ========
0 to 1     493.9     106.3     696.0     47.1
1 to 2     496.6     93.1      700.1     36.3
2 to 3     494.0     105.1     696.2     45.9
3 to 4     469.7     100.2     678.8     44.5
4 to 5     495.0     104.9     697.2     45.6
5 to 6     486.9     102.8     690.7     45.6
6 to 7     494.4     106.3     696.6     46.8
=========  ========  ========  ========  ========

All slacks are in ps. No path runs westward or between tiles that are not
neighbours, so the other 49 ordered pairs have none. The whole flat design,
with the top's own paths and those between the top and the end tiles, is
judged as well. Its worst setup is 5.7 ps at SS (to ``ahb_resp``) and 94.8 ps
at FF, and its worst hold 28.1 ps at SS and 3.8 ps at FF (to a scan input in
``u_run_control``). Both corners pass.

Clock skew
----------

The skew is the spread of the late clock arrival over every core_clk register
of the top and the tiles and both clock pins of each of the 27 macros, 26,972
pins in all.

======  ==========  ==========  ========  =======
Corner  Earliest    Latest      Skew      Verdict
======  ==========  ==========  ========  =======
SS      317.3 ps    404.3 ps    87.0 ps   pass
FF      187.4 ps    253.4 ps    66.0 ps   pass
======  ==========  ==========  ========  =======

At both corners the earliest pin is a macro's ``wclk`` above tile 6, as the
schedule that puts the macros ahead of the registers intends. The latest is a
register of tile 2 at SS and one of the feeder at FF.

Fault runs
----------

``make physical-check-faults`` makes each bad input from a final file in
``build/own_checks/faults/inputs/``, runs the check on it, and counts the fault
as caught only if the check exits non-zero with a miss that names the fault.
All eight were caught.

=================  ==============================================  ===========================================
Check              Bad input                                       Miss
=================  ==============================================  ===========================================
Pin offsets, tile  tile DEF with ``result_bus_out[100]`` raised    offset 48.396 against 48.300 um, and the
                   by 0.096 um                                     abstract no longer matches the layout
Pin offsets, top   top DEF with tile 3 one row (0.27 um) higher    all 417 pairs differ on each side of tile 3
SLVT               tile netlist with every other LVT logic cell    44.1% SLVT in the tile, 39.3% in the design
                   made SLVT
Bus latency        tile netlist with a flop in place of each bus   16 registers on every bit
                   input buffer
Channels           top DEF with tile 7 12 um further east          channels up to 14.052 um
Clock-path slew    tile constraints with a 40 ps clock-path limit  pins over the limit in all six sessions
Flat timing        top constraints that set the delay of tile 3's  hold -171.6 ps from tile 2 to tile 3 at SS
                   root clock buffer to 300 ps
Clock skew         the same constraints                            363.5 ps at SS, latest pin in tile 3
=================  ==============================================  ===========================================

Not run
-------

* Flat timing and skew ran at SS and FF only, and flat timing in the functional
  mode only.
* The whole ``make signoff`` did not run, and the checks did not run through its
  verdicts.
* The clock-path slew check judged no pin against a limit from the project's
  constraints, since they set none.
