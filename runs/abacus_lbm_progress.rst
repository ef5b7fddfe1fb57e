Run-progress ECO on the top
===========================

Release 1.3 adds PROGRESS (0x28) and STATUS[4] DONE as a functional ECO on
release 1.2's routed top. Release 1.2's RTL, constraints and stage scripts
stay as they are, and ``make`` rebuilds its databases exactly: two builds at
``THREADS=8`` gave the same final DEF as release 1.2's release run. The ECO is
a set of stages on that final database, and its own sign-off configuration is
``signoff/abacus_lbm_progress.toml``. This record gives what the patch
changes, how the stages work, the trials that shaped them and the figures of
the release run (``release.rst``).

What the patch changes
----------------------

``eco/progress/rtl.patch`` changes four RTL files in a copy under
``build/abacus_lbm_progress/src``. The tile's RTL is not touched.

=======================  ========================================================
Module                   Change
=======================  ========================================================
``output_writer``        counts the rows accepted on the write stream against
                         the run control's H-1 and pulses ``strip_end`` one
                         cycle after the last beat of a strip's last row
``run_control``          counts the pulses, sets DONE in the cycle after a drain
                         that ends a run of STRIPS strips without FRAME_ERROR,
                         and holds {BUSY, DONE, count} in a word that it loads
                         on each synchronized request; the word, its
                         acknowledge and the request synchronizer take no reset
``config_registers``     requests the word by a toggle, copies it where the
                         synchronized acknowledge changes, hides it from a
                         write that sets ENABLE until a fresh word arrives,
                         notes a word read of 0x28 in ``phase_progress`` and
                         lifts that transfer's refusal in the data phase
``abacus_lbm``           wires the pulse, the request, the acknowledge and the
                         word
=======================  ========================================================

The patched RTL synthesizes to 10,087 cells against release 1.2's 9,574
(``make progress-synth``, by the base's synthesis script). That netlist is the
reference that the ECO's layout must equal.

The stages
----------

``eco/progress/progress_eco.sv`` describes the new logic against the routed
top's nets: a register's output is read at its QN pin, and the three outputs
replace the D-pin nets of ``ahb_readyout``, ``ahb_resp`` and
``ahb_rdata[15:0]``. Each submodule holds the registers of the RTL module of
its instance name, so that synthesis names the new registers as the patched
netlist does. ``make progress-eco-logic`` synthesizes it alone with the base's
script, and ``flow/abacus_lbm_progress/eco_cells.py`` turns the netlist into a
cell list for the first stage.

==================  ===========================================================
Stage               Steps
==================  ===========================================================
``5_4_eco_place``   reads release 1.2's ``6_final.odb``; adds the cells as new
                    instances, the flops as their scan twins under the patched
                    netlist's names; takes each tap of a port, or of a register
                    that drives one, through a buffer beside its source; puts
                    the outputs ahead of the three registers' D pins; places
                    each new register beside its module's registers and each
                    gate at the mean of its neighbours; lifts the fill and
                    legalizes the new cells with every start cell locked;
                    splices the new flops into the nearest top chains; joins
                    each new flop to a leaf net of its own clock; fills the
                    gaps again under the old fill names where nothing new
                    stands; takes up the wires of the touched start nets
``5_5_eco_route``   routes the touched and new nets
``5_6_eco_repair``  extracts the routed wires, times both modes at both
                    corners, repairs slew, setup and hold with new cells, the
                    start cells and start nets held by ``dont_touch`` but for
                    the nets into hold endpoints under the margin, and routes
                    again
``6_final``         the base's final stage, report and GDS scripts
==================  ===========================================================

The new flops join the top's chains without a lockup latch: the core flops go
between two core flops and the fabric flops into the fabric segment. Each
chain other than the fabric chain takes 2 to 13 core flops, the nearest links
first. A new flop takes the leaf of the start flop after it in its chain where
that leaf clocks flops more than clock gates and no macro, and else the nearest
such leaf, eight new sinks a leaf at most.

Trials
------

Each trial ran the stages from release 1.2's final database and was judged by
the sign-off command's timing and clock checks and the project's views, skew
and slew checks.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Trial
     - Result
     - Cause and next step
   * - Taps straight on the start nets, new flops on the nearest leaf
     - Setup -391 ps at SS from ``m_axis_tready`` into the row count; after
       repair +10.1 ps, hold +8.8 ps; sign-off ``clocks`` failed on port
       skew, ``u_writer.row[2]`` 68 ps ahead of the port registers' mean
     - The row count was synthesized with the ready late, and the row flops
       sat on an early leaf. The ready was given its late arrival in the ECO
       logic's constraints.
   * - DONE taken from the state register's D pin
     - Setup -323 ps into ``done`` before repair
     - The D pin already ends the state machine's longest path. DONE is now
       set in the cycle after the drain from registers alone, and the word's
       BUSY covers that cycle.
   * - Hold repair on every start net
     - 2,231 hold buffers for 27 endpoints
     - Only the nets into endpoints under the 10 ps margin are opened now:
       108 buffers.
   * - New flops on the leaf of the next flop in the chain
     - Sign-off timing and clocks passed (setup +20.5 ps, hold +9.7 ps); skew
       113.9 ps at SS; top timing views up to 132.6 ps off release 1.2's
       (1,265 of 7,058 tables over 5 ps)
     - The leaf of the write stream's clock gates was taken as a flop's leaf,
       so new flops stood 19 ps ahead of the macros. The bus's setup grew
       through the gate on the address phase's path and the taps' load.
   * - Taps through buffers, the start flag's output in place of its D pin,
       leaves that clock flops alone, four new sinks a leaf
     - 150 tables over 5 ps, the bus's setup up to 122 ps; clock-path slew
       393.5 ps and a minimum pulse width 328 ps longer on far leaves
     - With four sinks a leaf, the writer's flops reached leaves 80 um away.
   * - A read of 0x28 accepted in the data phase (``phase_progress``), eight
       sinks a leaf
     - Setup -7.5 ps in the row count's incrementer, a ripple of 14 gates
     - The ECO logic is now synthesized for 400 ps at the core.
   * - As above, synthesized for 400 ps
     - Setup +21.8 ps, hold +11.2 ps in the flow; skew 93.5 ps (SS) and
       53.6 ps (FF); clock-path slew 68.0 ps; 887 logic cells added; 135 of
       7,058 tables over 5 ps, up to 123.5 ps
     - The design of the release run.

The top's timing views
----------------------

The top's timing views must stay within 5 ps of release 1.2's. Three
placements of the change missed it: the refusal lifted by a gate on the address
phase's path (1,265 tables over 5 ps at SS, up to 132.6 ps), the same with the
taps through buffers and the ECO logic built for a shorter period (150 tables,
122 ps on the bus's setup), and the read accepted in the data phase by a
register beside the decode (135 tables, 123.5 ps). What limits it: the new
decode of ``ahb_addr``, ``ahb_size`` and ``ahb_write`` into ``phase_progress``
is a path of its own from those ports, five gates deep with a slew buffer and a
hold buffer, since the bus's inputs have no least delay, and it is longer than
release 1.2's decode; and the gates ahead of ``ahb_rdata``, ``ahb_readyout``
and ``ahb_resp`` stand at the end of the fabric side's longest paths, from
``ahb_wdata`` through the write checks, which sets the fabric clock's minimum
period. Every such path meets its 2.5 ns clock with more than 590 ps to spare. On the
core side, the row count adds a path from ``m_axis_tready`` to the new row
flops, and new sinks on the write stream's leaf nets move its outputs' clock.
The target stays open, listed in ``signoff/pending``.

On the release run's views, the arcs that moved by more than 5 ps at SS are
these, by port and kind (largest change; a negative one is smaller):

=================================================================================================  ================
Arc                                                                                                Change
=================================================================================================  ================
``ahb_size``, ``ahb_wdata``, ``ahb_write``, ``ahb_addr`` setup                                     +89 to +124 ps
fabric clock minimum period                                                                        +104 ps
``fabric_rst_n`` setup                                                                             +80 ps
``m_axis_tready`` setup                                                                            +49 ps
``ahb_trans``, ``ahb_ready``, ``ahb_sel`` setup                                                    +43 to +45 ps
``ahb_readyout``, ``ahb_resp``, ``m_axis_tvalid``, ``scan_out`` clock to output                    +11 to +18 ps
``m_axis_tlast``, ``ahb_rdata``, ``m_axis_tdata`` clock to output                                  +5 to +6 ps
fabric clock tree path; hold of ``ahb_wdata`` and ``fabric_rst_n``                                 +7 to +8 ps
hold of ``ahb_addr``, ``ahb_write``, ``ahb_sel``, ``ahb_ready``, ``ahb_trans``, ``m_axis_tready``  -10 to -30 ps
=================================================================================================  ================

Release run
-----------

The figures below come from the release run of ``release.rst``. A clean clone of commit ``d271c70`` ran ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record``. It rebuilt release 1.2's tile and top first, whose
final DEFs have the same MD5 sums as release 1.2's release run, and then the
ECO, whose final DEF has the same MD5 sum as the working build's.

======================================  ================================================
Stage or check                          Result
======================================  ================================================
ECO cells, placement                    424 cells (82 scan flops, 22 tap buffers);
                                        legalized within 55.2 um of their first place
Scan                                    82 flops in the chains without a lockup latch;
                                        top segments 347 to 372, chains 3,379 to
                                        3,412 flops (release 1.2: 3,377 to 3,386)
Clocks                                  82 new sinks on 12 leaf nets, 16 of them on the
                                        leaf of the next flop in the chain, 35.5 um
                                        from the leaf buffer at most
Fill                                    470 fill cells displaced at placement and
                                        535 at repair; the rest kept their names
Route                                   135 start nets taken up; 0 violations
New paths before repair (flow)          setup -224.3 ps at SS, hold +8.0 ps at FF
Repair                                  370 buffers in 197 nets for slew and wire
                                        length, 93 hold buffers; 22 start nets
                                        opened for hold
After repair (flow, routed)             setup +21.8 ps at SS, hold +11.2 ps at FF
======================================  ================================================

Cells by class against release 1.2's final DEF (``make progress-cells``):

=============  =====  =======  =====  =======
Class          Added  Removed  Moved  Resized
=============  =====  =======  =====  =======
scan flop      82     0        0      0
buffer         485    0        0      0
inverter       110    0        0      0
other logic    210    0        0      0
fill           768    642      0      280
=============  =====  =======  =====  =======

The buffers are 22 tap buffers, 370 repair buffers for slew and wire length
and 93 hold buffers. A fill cell counts as resized where a gap was filled
again under an old name with another width.

The frozen check alone on the first placed database, before any timing work
(``make progress-frozen-placed``, E4), first stopped in its netlist reader on
a tap buffer and its net of one name. The stage now renames such nets in the
placed DEF alone, which left the databases' MD5 sums as they were, and the
check passed::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 82 changes
    figures: cells_added=424 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=135

The sign-off of the ECO (``abacus_lbm-progress``) ended ``SIGNOFF OPEN``,
28 passed, with the die-area goal alone open, as at the base::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed       (28 of 30, control 17 of 20)
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed       (VDD 0.96%, VSS 1.02%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  goals        8 of 9 items passed
            fail die_area_um2: 67074 (at most 54300) [open: ...]
    figures: cells_added=887 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1255
    figures: setup_slack_ns=0.024041 hold_slack_ns=0.010489 power_mw=318.05 cell_area_um2=2649
    SIGNOFF OPEN abacus_lbm-progress (not signed off): 28 passed; open: goals

=====================================  ==============  ==================  =====
Target                                 Limit           Release 1.3         Met
=====================================  ==============  ==================  =====
Start cells moved                      0               0                   yes
Start cells removed                    at most 100     0                   yes
Logic cells added                      at most 1,000   887                 yes
Nets rerouted                          at most 1,328   1,255               yes
Tile GDS, LEF, Liberty                 release 1.2's   equal checksums     yes
Top LEF pins and outline               release 1.2's   1,185 pins, equal   yes
Top Liberty arcs                       within 5 ps     up to 123.5 ps      no
Setup SS, hold FF                      met             +24.0 / +10.5 ps    yes
Skew SS / FF                           100 ps          93.5 / 53.6 ps      yes
Clock-path transition                  94 ps           68.0 ps             yes
Chains within 1% of each other         1%              0.97%               yes
Throughput                             7.0             6.997               yes
=====================================  ==============  ==================  =====

The own checks on the ECO layout all pass but the top's utilization (16.6%)
and the timing views: scan shift of every chain, four-state on the patched RTL
and on the ECO's netlist, pin offsets (0 of 2,919 pairs differ), flat timing
of every tile pair and the whole flat design at SS and FF, skew, clock-path
transition, threshold mix, channels and bus latency.

What failed or went unchecked
-----------------------------

* The top's timing views miss the 5 ps bound after three attempts (above).
* The frozen check counts no fill cell, so the displaced fill is not judged by
  it. ``make progress-cells`` counts it: 642 fill cells gone, 768 new and 280
  of another width, and no logic cell removed, moved or resized.
* The chains end 33 flops apart, 0.97% of the longest, within the 1% bound by
  one flop.
* A start refused with CONFIG_ERROR cannot be reached from the ports, since the
  registers refuse every value out of range; only the probe
  (``make progress-probe``) reaches it, by clearing the core's copy of STRIPS.
  The held word's stability (E3) is asserted by the probe alone, on RTL, since
  the sign-off's bench may not reach inside the design. The gate-level runs
  check the reads at the ports.
* The mutant run left the five survivors of release 1.2, none in the new logic
  (``tb/README.rst`` of the patched copy).
* The age bound of a read, 10 fabric cycles in the interface, includes a late
  synchronizer resolution that no simulation shows; the probe measured at most
  15.0 ns (6 fabric cycles) and checks 18 core cycles.
