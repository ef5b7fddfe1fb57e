Simulation checks
=================

This record covers the scan shift of the final netlists, the four-state reset
check of the top and the fault runs that show each of them failing. The files
that ran are those of commit ``ea77aff`` with the simulation checks
(``flow/simulation_checks.mk``, ``scripts/scan_shift_sim.py``,
``scripts/cell_models.py``, ``scripts/netlist.py`` and
``tests/four_state/four_state_tb.sv``) not yet committed. The simulator ran
with 4 threads, one simulation at a time. Logs and outputs are in
``build/own_checks/``.

The final netlists were copied into ``build/own_checks/inputs/`` before the
runs, so that a new layout could not change them halfway. Their SHA-256 sums
begin with ``038a7a2f`` for ``collide_tile`` and ``039b43c8`` for
``abacus_lbm``, and matched ``build/collide_tile/6_final.v`` and
``build/abacus_lbm/6_final.v`` at the time. Each check took the copies on
the command line::

    I="TILE_FINAL_NETLIST=build/own_checks/inputs/collide_tile_6_final.v \
       TOP_FINAL_NETLIST=build/own_checks/inputs/abacus_lbm_6_final.v"
    make scan-shift-tile $I
    make scan-shift-top $I
    make four-state $I
    make four-state-gates $I
    make simulation-check-faults $I

Scan shift
----------

The script traces each chain in the netlist from ``scan_in[k]`` to
``scan_out[k]``, through buffers, inverters, scan flops, lockup latches and, at
the top, the tiles' own chains. It takes each chain's length and polarity from
that trace, since every SDFHx flop drives the next one from QN. A tile chain
must end in a latch named ``scan_lockup_*``. A top chain must pass the top's own
flops first and then chain ``k`` of ``g_tile[0]`` to ``g_tile[7]``, in index
order and in the order of the site stream. Every scan flop must sit on a chain.
The bench then shifts a pseudo-random stream into all eight chains with
``scan_en`` high for the longest chain plus 96 cycles. Each bit must come out
exactly the chain's length later, inverted where the trace says. Each pass line
also counts the matches one cycle early and one late, about half, which shows
that the stream does not repeat.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Latches a chain
     - Inverted chains
     - Cycles
     - Simulation
     - Whole check
     - Result
   * - collide_tile
     - 8
     - 379 (chain 0), 380
     - 1
     - 0
     - 476
     - 3 s
     - 13 s
     - pass
   * - abacus_lbm
     - 8
     - 3,368 to 3,377
     - 8 (9 on chain 7)
     - 1, 3, 6, 7
     - 3,473
     - 182 s
     - 193 s
     - pass

Each top chain carries 335 to 337 of the top's 2,690 scan flops ahead of the
eight tile chains. Chain 7 starts with the fabric-domain flops and their lockup
latch, which is why it holds one latch more.

Four-state reset
----------------

The bench starts the top with every register unknown and holds
``core_rst_n`` for 16 ``core_clk`` cycles and ``fabric_rst_n`` for 16
``fabric_clk`` cycles, the minimum lengths of the specification. From the
release of the later reset it samples the outputs between the clock edges.
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, all of ``m_axis_tkeep``
and ``result_bus_out`` are judged in every core cycle, and ``ahb_readyout`` and
``ahb_resp`` in every fabric cycle. ``m_axis_tdata`` is judged while
``m_axis_tvalid`` is high and ``ahb_rdata`` in the data phase of a read. The
bench reads every register, waits for READY, runs a 17 x 3 strip and reads
STATUS until BUSY clears. ``scan_out`` is counted and not judged, because in
functional mode it shows the chains' last flops, which no reset clears.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Fabric cycles
     - Output beats
     - Unknown samples
     - Simulation
     - Result
   * - RTL
     - 506
     - 191
     - 3
     - 0
     - under 1 s
     - pass
   * - final netlists
     - 506
     - 191
     - 3
     - 668
     - 9 s
     - miss

The netlist run misses on ``m_axis_tkeep`` and ``m_axis_tlast``. Both are
unknown in 334 samples, from 40.692 ns, the first sample after both resets,
to 355.044 ns, just before the first output beat loads them. In
``rtl/stream_packer.sv`` they belong to the output register on the gated clock
``out_clock``, which has no reset and is clocked only when a beat is loaded. The
RTL run passes because the simulator sees a rising edge on the still unknown
gated clock in the first cycle, where an ``if`` on an unknown condition takes
its ``else`` branch and loads ``'1`` and ``0``. The netlist's gates carry the
unknown through instead. The miss stays listed until the RTL
gives these two outputs a reset value. ``scan_out`` is unknown in 176 of the
netlist's 506 core samples, which was expected and was not judged.

Fault runs
----------

``make simulation-check-faults`` builds each bad input in
``build/own_checks/simulation_faults/`` from the good copies and passes only
if the check fails with a miss that names the fault. The good netlist already
fails ``four-state-gates``, so a failure alone would prove nothing there.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Miss reported
     - Time
     - Result
   * - tile chain 3 cut, one flop's SI tied low
     - scan-shift-tile
     - chain 3 reaches nothing after 190 flops, 190 flops on no chain
     - 10 s
     - caught
   * - SI of two tile flops on chains 2 and 5 swapped
     - scan-shift-tile
     - chain 2 ends at ``scan_out[5]`` and chain 5 at ``scan_out[2]``
     - 11 s
     - caught
   * - SE of one tile flop on chain 6 tied low
     - scan-shift-tile
     - chain 6 has 54 of 96 bits wrong, found by the simulation alone
     - 12 s
     - caught
   * - SI of two top flops on chains 2 and 5 swapped
     - scan-shift-top
     - chain 2 ends at ``scan_out[5]`` and chain 5 at ``scan_out[2]``
     - 167 s
     - caught
   * - ``assign s_axis_tready`` removed from an RTL copy
     - four-state
     - ``s_axis_tready`` unknown from 40.692 ns
     - 1 s
     - caught
   * - HRESP driver cut from its port in a netlist copy
     - four-state-gates
     - ``ahb_resp`` unknown from 40.100 ns
     - 13 s
     - caught

The whole target took 4 minutes 10 seconds and reported 6 of 6 faults caught.

What was not run
----------------

The netlists ran without cell timing, so neither check shows a hold or setup
fault in the shift path. The scan check shifts only. It runs no capture cycle
and no test patterns. The four-state check ran one reset sequence, both resets
from time zero at their minimum lengths, and no reset during a run or of one
domain alone. It ran from an unknown start only, and never from random
register values. The row-buffer macros ran from their behavioural model in
``rtl/macro/fakeregfile_128x64.sv``. Neither bench was run in Verilator.
