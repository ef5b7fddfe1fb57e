Metal-only change on the top
============================

Release 1.5 changes two things at the AHB-Lite slave on release 1.4's routed
top, in the signal wires and vias alone. A word write to STATUS, DEPTH or
PROGRESS is accepted and ignored, and DEPTH[7:4] reads REVISION 1. Release
1.4's sources stay as they are and ``make`` rebuilds its databases exactly.
The change is a list of connections, applied to that final database by a
scripted stage, and its sign-off configuration is
``signoff/abacus_lbm_metal.toml`` (``abacus_lbm-metal``). The figures below
come from the layout of commit ``0897806`` built in the working folder, and
the sign-off figures from the release run of commit ``bcc2ede``
(``release.rst``). Both release runs built the same files, by MD5.

The base
--------

Both levels were built at ``THREADS=8`` from the locked sources. Their final
DEFs begin with the digests in release 1.4's spare map, and their final DEFs
and databases equal release 1.4's release run by MD5.
``eco/metal/base_digests.sha256`` holds their full SHA-256, and
``make metal-base-check`` holds every rebuild of the base to it, in
``make signoff`` and before the change's first stage.

=============================  ====================  ==========
Layout                         SHA-256, first 16     MD5
=============================  ====================  ==========
``collide_tile/6_final.def``   ``3593096e56bff9a1``  c992b63a
``collide_tile/6_final.odb``   ``8ca8967157257196``  aca01cb8
``abacus_lbm/6_final.def``     ``76303ff56b32b6b1``  abb6ecbb
``abacus_lbm/6_final.odb``     ``d67442b9c0816f24``  2e24330f
=============================  ====================  ==========

``make metal-base-check-fault`` moves one M2 point of the top's DEF by 36 nm
in a copy, and the check fails on it::

    MISS  abacus_lbm/6_final.def differs: 4b02f0adf9def19e against 76303ff56b32b6b1

The connection list
-------------------

The list (``eco/metal/connections.txt``) was derived by hand from the patched
RTL (``eco/metal/rtl.patch``) and the base's netlist. The base refuses a
write to a read-only register through the second AND term of ``_23543_``
(AO331), whose inputs B1 and B2 decode index 1, 9 or 10 from ``ahb_addr[5:2]``
and whose B3 is ``ahb_write`` (``net10680``). Tying B3 low removes the term
and leaves the size and mapping terms. Bit 4 of the read data is
``rd_en & !(A1 & A2 & A3)`` at ``_19528_`` (AO32), with the three OA332 inputs
active low. REVISION ANDs A1 with "index is not 9", which is the OR of the
existing nets ``_10253_`` and ``_10162_``, through the spare OAI21 and
inverter of cluster 17, the nearest fabric_clk cluster (about 9 um from the
decode and 20 um from ``_19528_``).

=======================  ===  ================  ====================
Instance                 Pin  Net before        Net after
=======================  ===  ================  ====================
``_23543_``              B3   ``net10680``      ``spare_17_low``
``spare_17_oai``         A1   ``spare_17_low``  ``_10253_``
``spare_17_oai``         A2   ``spare_17_low``  ``_10162_``
``spare_17_oai``         B    ``spare_17_low``  ``_12316_``
``spare_17_oai``         Y    none              ``metal_revision_n``
``spare_17_inverter_0``  A    ``spare_17_low``  ``metal_revision_n``
``spare_17_inverter_0``  Y    none              ``metal_revision``
``_19528_``              A1   ``_12316_``       ``metal_revision``
=======================  ===  ================  ====================

Sign-off's equivalence check proves the changed layout equal to the patched
RTL's synthesis (``make metal-synth``, 10,048 cells by the base's script),
register by register with scan held off.

The stages
----------

``flow/abacus_lbm_metal/connect.tcl`` (6_1) reads the base's final database,
checks every pin's present net against the list, rewires it, and takes the
wires off the seven nets whose pins change. ``route.tcl`` (6_2) reads that
layout as DEF in a session of its own, turns every other net into special
wiring with its shapes (26,589 nets, 424,085 shapes), routes the seven nets on
M2 to M7 with pins reached from M1, and writes the result. The router moves
wires of nets that it was not asked to route, and fixed wires stall it, which
is why the rest is held this way. ``splice_def.py`` puts the seven nets'
entries into the base's final DEF, and ``finish.tcl`` reads that DEF into a
new database, since the router's database can't take wires from a DEF into
nets that it holds. The report and GDS stages are the base's.

The route took 6 s, with 80 um of wire (M2 11, M3 8, M4 17, M5 8, M6 35 um),
108 vias and no violation. A second route of the same input gave the same DEF
byte for byte.

.. figure:: ../doc/images/abacus_lbm_metal_change.png

   The change: the seven nets' wires in green, the used spare cells in yellow
   and the two rewired gates in blue.

Frozen figures
--------------

The frozen check compares the changed DEF with the base's final DEF on ports,
the base layers, pins, pin order, outline and clock tree, and on every wired
layer, M1 to M9 and V1 to V8, with only the list's seven nets excepted.

=====================  ======
Figure                 Value
=====================  ======
cells added            0
cells removed          0
cells moved            0
cells resized          0
nets rerouted          7, the list's 7 nets
=====================  ======

``make metal-frozen-fault`` routes ``_10177_``, a net outside the list, again
in a copy of the changed layout, and the check fails on it on every layer that
it crosses::

    FAIL  frozen       17 of 24 items passed
            fail layer/M1: 1 changes: _10177_ (VIA12 new at 242.703 85.167)

Timing
------

Sign-off's figures of release 1.4's release run and of the changed top in the
partial sign-off of the working folder, in ps; the release run of ``bcc2ede``
gave the same setup and hold (+55.6 ps at SS, +2.4 ps at FF).

======================  =========  ===========
Corner and mode         Release    Release
                        1.4        1.5
======================  =========  ===========
setup, func SS          +55.6      +55.6
setup, func TT          +186.3     +186.2
setup, func FF          +249.6     +249.6
setup, shift SS         +510.5     +510.5
setup, shift TT         +644.9     +645.8
setup, shift FF         +721.9     +722.0
hold, func SS           +24.4      +24.4
hold, func TT           +18.2      +18.2
hold, func FF           +2.4       +2.4
hold, shift SS          +25.1      +25.1
hold, shift TT          +18.5      +17.7
hold, shift FF          +2.4       +2.4
======================  =========  ===========

The top's hold at FF stays at +2.4 ps (2.435 against 2.434 ps). The paths
through the two rewired gates are far from either bound: the setup arcs of
the excepted inputs shrink and their hold arcs move by under 3 ps.

REVISION's term lengthens no fabric path past release 1.4's worst. A timing
session on each layout at SS (the base's report parasitics) gave:

==============================================  ==========  ==========
Fabric clock path                               Release     Release
                                                1.4         1.5
==============================================  ==========  ==========
minimum period (``report_clock_min_period``)    759.08 ps   759.29 ps
worst register path, ``u_status_sync.stage2``   +1,153.2    +1,153.3
to ``scan_lockup_fabric_3``, slack
clock network delay at its launch               369.8 ps    370.7 ps
``ahb_rdata[4]`` D, setup slack                 +755.7      +756.1
``ahb_rdata[4]`` D, hold slack                  +109.0      +109.2
``phase_refused`` D, setup slack                +1,037.2    +1,037.6
``phase_refused`` D, hold slack                 +61.1       +61.0
==============================================  ==========  ==========

The worst fabric path does not cross the changed nets. The fabric clock tree
arrives about 0.9 ps later on both its ends, since the new wires of cluster
17 run beside its leaf wires, which moves the minimum period by +0.2 ps and
leaves the path's slack as it was.

Views
-----

``make metal-views`` builds both tops' views by the hand-off's rules and
compares them. The tile's GDS (dates cleared), LEF and three timing models
equal release 1.4's checksums (``scripts/tile_views_release_1_4.sha256``).
The top's abstract keeps its 1,185 pins and the outline. Of 7,036 timing
tables at each corner, every one outside the excepted arcs is within 1.04 ps
(SS), 0.76 ps (TT) and 0.72 ps (FF) of release 1.4's, and the fabric clock's
minimum period moved by +0.22, +0.39 and +0.51 ps. The setup and hold arcs
of ``ahb_write`` and ``ahb_addr[5:2]`` are held to their port budgets instead
(``runs/abacus_lbm_metal_arcs.csv``, ``doc/integration.rst``): their setup
arcs shrink by up to 28.0 ps, and the least slack is 19.5 ps (``ahb_addr[4]``
hold, FF). ``make metal-views-faults`` gives 13 passed, 0 failed.

Masks
-----

``make metal-masks`` compares the GDS with release 1.4's, cell by cell and
layer by layer. The tiles, the kit's cells and every placement are equal, and
431 shapes of the top cell differ, on M1 to M6 and V1 to V5. M7, V6 and
every layer above, and every layer below M1, are equal. The fault runs (an
M9 shape moved, a tap cell moved, and the base compared with itself) fail.

=========  ==========
Layer      Shapes
=========  ==========
M1         26
V1         26
M2         101
V2         28
M3         84
V3         22
M4         58
V4         14
M5         47
V5         10
M6         15
=========  ==========

Spares
------

The change uses the OAI21, ``inverter_0`` and the low tie of cluster 17. The
spare map (``doc/spare_map.rst``) marks the cluster used, with each used pin's
nets. ``make metal-spare-check`` holds the used pins to the list and every
other spare cell to its free state, with the floorplan's masters and places.
355 spare cells stay free at the top (1.84% of its logic cells), and every
register is within 27.2 um of a free cluster of its clock (at most 30 um).
``make metal-list-check`` reads the list against the committed map, and its
fault runs (a cluster outside the map, a core_clk cluster, a pin named twice,
a line of three fields) fail.

Function
--------

The patched bench (``eco/metal/bench.patch``) adds the ``read_only`` run:
word writes to each read-only offset while idle, behind the write that sets
ENABLE and through busy runs at W = 17 and W = 128, with CONTROL, OMEGA to
STRIPS and DEPTH held, STATUS and PROGRESS following the bench's model and
the output equal to the model's. It passes on the patched RTL, and the
probe passes all 12 runs on the patched RTL with the patched bench
(``make metal-bench-short metal-probe``).

Release 1.4's five mutant survivors at the top were each applied by hand to
the patched RTL and run beside the unmutated RTL on the same inputs, with
gaps, stalls, restarts and core resets of 1 to 20 cycles. No output differed
in any run, and ``tb/README.rst`` (patched) gives the argument for each. No
port test can catch them, so none was added, and they stay listed as
survivors. The argument is not a proof.

What was not done
-----------------

The route is not timing driven, since the session that holds the other nets
has no constraints. Timing is judged afterwards by the base's report stage
and by sign-off.
