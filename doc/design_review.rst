Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by a reading of the plan against
limits, errors and resets. Each finding below was worked through a concrete
case. The plan was then fixed, and the table names the test or run that covers
each finding. Runs of the testbench are named by their ``+test`` plusarg
(``tb/README.rst``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With credits spent on input sites, W = 128 and N = 8, the feeder stops
       after 152 issues while the first kept site leaves the cascade only after
       about 1,040. No credit returns and the engine deadlocks.
     - Serious
     - A credit is spent for the site that an issue pushes out of the last tile,
       N(W+1) issues earlier, when the writer will keep it. Only the pipeline
       stages are then in flight. Admission is per site, so rows stay back to
       back.
     - ``workload`` (first strip after reset, figure 7.0 at N = 8),
       ``stalls`` (random sink stalls with the credit and overflow assertions
       in the RTL)
   * - R2
     - Flush rows after every strip of H = 32 cost 8 of 40 row times, 5.6
       site-updates per cycle, while a figure timed over one strip hid it.
     - Serious
     - Strips in a run are separated by row marks. The N+1 flush rows follow
       only the last strip. The figure spans two strip boundaries.
     - ``workload`` prints the figure over two strip boundaries
   * - R3
     - The first row that each tile emits after reset takes its marks from
       unwritten macro words. In four-state simulation ``m_axis_tvalid`` goes
       unknown, and in silicon a stale mark wraps the window mid-row.
     - Serious
     - Marks are never stored in the macros. Row marks sit in registers that
       reset to flush, and a site read from a flush row is halo.
     - ``core_reset``, ``limits`` (W = 64 then W = 128), gate-level runs
       from random and all-ones starts, the four-state check after reset
   * - R4
     - A wall site emitted a row later cannot rebuild its south-moving
       populations, which are not stored.
     - Minor
     - Wall and halo sites output zero populations with their tags.
     - Reference model and ``boundaries``
   * - R5
     - A fabric reset during the core's copy of the registers corrupts the copy.
       A still-high ENABLE after a core reset starts a run by itself.
     - Serious
     - A run starts only from idle with ENABLE seen low since the last start or
       reset. The copy is kept only if ENABLE is still high three core cycles
       later. The fabric's BUSY resets to 1.
     - ``fabric_reset`` (a fabric reset at each fabric cycle around a write
       that sets ENABLE on an idle core): each trial shows that the write is
       given up or the start is kept, because the reset reaches ENABLE only
       after the core has checked its copy, so no trial reaches the copy.
       ``core_reset``, ``enable``. The discard of a copy that a fabric reset
       changes, which can happen only for a start queued behind an earlier
       run's drain, is covered by no test of the project.
   * - R6
     - H = 0 waits for 65,536 rows, W = 0 aliases the 7-bit row-buffer
       addresses, and W of 2N or less keeps no site.
     - Serious
     - Such writes are refused with ERROR, and the core checks its copy and sets
       a sticky error bit.
     - ``illegal_config``, ``limits`` (W = 2N+1, W = 128, H = 1)
   * - R7
     - A writer that frames rows from the strip's start keeps columns 0 to 111
       instead of 8 to 119, and the last N sites of a run stay in the cascade.
     - Minor
     - The writer frames rows from the first-column mark and closes each at its
       (W-2N)th kept site. The run flush is N+1 rows.
     - Every run compares every output site with the model
   * - R8
     - With a separate south band the top reaches only 20 to 34% utilization of
       its free area.
     - Serious
     - The outline is derived from 52%. Channels lie inside the tiles' halos
       and the top's logic fills the second macro row's pockets.
     - Floorplan run reports free area and utilization (``runs/abacus_lbm.rst``)
   * - R9
     - About 2 to 3 W/mm2 on about 0.07 mm2 gives 1.3 to 2.7% drop at a 50 um
       feed pitch, against 1.6% for the top.
     - Serious
     - IR split 0.4% tile and 1.6% top. The top's mesh is sized from a power
       estimate before the first grid.
     - Power estimate at first placement, static IR at the first full pass

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - With N = 8 and W = 17, BUSY could fall about 70 cycles before the run's
       last sites leave the cascade, and a new run's omega or W would then
       apply to them.
     - Serious
     - The core stays busy until the last flush site has left the last tile,
       every credit has returned and the writer's last beat was accepted.
     - ``limits`` (new run right after BUSY falls at W = 2N+1)
   * - S2
     - With the fabric out of reset first, software sets ENABLE while the core
       is still in reset. The core never sees ENABLE low and never starts.
     - Serious
     - READY tells software that the core has sampled ENABLE low. A write that
       sets ENABLE while READY is clear is refused.
     - ``illegal_config``, ``resets``
   * - S3
     - ENABLE falls just after the next strip's first beat was accepted. The
       beat is either kept for a later run or lost, and the source cannot know.
     - Serious
     - The stop decision is taken before a strip's first beat is accepted. A
       strip once started is processed whole, and ``s_axis_tready`` stays low
       after a stop.
     - ``enable``
   * - S4
     - A read of BUSY right behind the ENABLE write returns 0, so software
       takes the run as finished and clears ENABLE.
     - Serious
     - BUSY reads 1 from the ENABLE write until the core acknowledges its start
       decision. Clearing ENABLE while the start is pending is refused.
     - ``illegal_config``
   * - S5
     - A core reset alone in mid-row leaves the source mid-row, so the next run
       is misaligned and TLAST is never checked.
     - Serious
     - The stream partners are reset with the core. The feeder checks TLAST
       against the row's beat count and stops with FRAME_ERROR.
     - ``core_reset``, ``tlast``
   * - S6
     - With 55% external delay on the tile's bus ports, the west edge's 472 ps
       plus the tile's 424 ps leave 47 ps for the port driver, wire and skew.
     - Serious
     - The tile's bus ports carry 60% external delay, the site stream 55%.
     - Tile constraints, flat timing across the hierarchy

Layout findings
---------------

The first full pass through layout found these faults in the plan or the RTL.
Each was worked from the report that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The row-buffer macro's M4 pins are 24 nm squares on its edge, 24 nm from
       the macro's own M4 straps, drawn to be entered along M4. Placed R90 they
       face south, and M4's rules (rectangles only, preferred direction on the
       grid) leave no legal way into them. The first route of the top left
       10,786 violations and 254 shorts, and extraction refused the layout.
     - Serious
     - Each pin is reached by a fixed M4 stub from below, ending in a via to
       M5. The route then has no short and extracts, and one marker class
       stays at every stub. It stays open until the macros face their pins
       along M4 (R0 or MY), which changes the plan's macro rows.
     - Top sign-off, ``routing`` (``runs/abacus_lbm.rst``)
   * - L2
     - Placement drew the feeder's and the writer's entry logic toward the run
       control in the middle of the die, 300 um from tile 7's east pins, for
       the seven figures of the run that it reads. The wire alone took 360 ps
       and the top missed setup by 48 ps after the tree.
     - Serious
     - The feeder and the writer copy the run's figures into registers of
       their own. The figures hold still from the copy until the engine is
       idle, so the copies settle cycles before ``run_start``.
     - Top clock tree and global route; every bench run
   * - L3
     - TKEEP and TLAST of the write stream had no reset. The RTL simulation
       hid it, and the final netlist showed both unknown until the first beat.
     - Minor
     - Both are cleared in reset.
     - Four-state check on the final netlists
   * - L4
     - Two rows of bumps at 50 um left the macro rows along the north edge
       18.8 mV (VDD) and 37.5 mV (VSS) down, against 11.2 mV. The core grid's
       M8 straps stopped at every tile, the four rows between the macro rows
       had no M5 straps, and the bottom row's ground rail lay on the die's
       edge, out of reach of any via.
     - Serious
     - Bumps at 40 um in three rows. M8 straps 2.0 um wide midway between the
       tiles' M6 strap pairs, drawn across the whole die. The rows between the
       macro rows and the bottom row taken out, and the macros' stacks four
       cuts tall. VSS stays a little over its share (``runs/abacus_lbm.rst``).
     - Top sign-off, ``ir``

The second floorplan, below, closes L1 and L4 at their cause. L1's macros now
stand upright and the route enters every pin along M4, with no stub and no
marker. L4's grid is sized from the measured power, with bumps 40 um apart over
the whole die and the band. L2 and L3 stay as fixed. The figures are in
``runs/abacus_lbm.rst``.

Review of the floorplan and interface change
--------------------------------------------

The first full pass showed that the R90 macros could not be entered legally,
that the top's VSS drop was 1.83% against 1.6% at 306 mW of measured power,
that one scan-input path into a fabric flop missed setup, and that the
AHB-Lite response met timing by a few picoseconds through logic. The plan was
changed: macros upright in one row on the north edge, the top's logic in the
band, the outline and the 52% bound derived, the mesh sized from measured
power, chains that start and end on core flops, a clock-path transition limit
of 94 ps, and registered AHB-Lite outputs with a write wait state. The change
was worked through again against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Six upright macros take 62.4 um of the last tile's 71.7 um pitch, so
       writer logic above the tile before it needs its 152 site wires and
       291 write-stream wires to run west over the band, where only M6 runs
       horizontally (525 tracks over a macro). The westmost of the six would
       be crossed by at least 731 wires.
     - Serious
     - The writer's macros stand in the east half of the last tile's span,
       mirrored to face the writer, whose logic stands east of them over a
       widened east margin. The floorplan document gives the routed cut
       count across each macro.
     - Global route of arrangements A to C (no overflow);
       ``scripts/band_cuts.py`` on the final layout
   * - D2
     - A registered front end held in the synchronized reset accepts a write
       sampled at the first edge after release with OKAY and loses it, and a
       read of STATUS then returns BUSY = 0 while the core may still be
       finishing a strip. Reset asserted during a wait state leaves
       HREADYOUT low for two more edges.
     - Serious
     - The front end takes ``fabric_rst_n`` as HRESETn, released on
       ``fabric_clk`` and timed as a bus input. HREADYOUT is high in reset. A
       transfer that arrives before the logic behind the front end leaves its
       synchronized reset is held with wait states.
     - ``ahb_reset_release`` (write and read at each of the first three
       edges), ``ahb_reset_wait``, ``ahb_reset_error``
   * - D3
     - Drop grows with the square of the feed spacing. The first pass's mesh
       scaled to 306 mW gives about 2.07% at 50 um bumps, against the top's
       1.6%.
     - Moderate
     - Bumps 40 um apart. M8 and M9 sized for 306 mW, with 1.14 times the
       first pass's M9 metal at least, and the band and the writer's corner
       fed as well as the tiles.
     - Top sign-off, ``ir``, worst point by region in ``runs/abacus_lbm.rst``
   * - D4
     - The plan gave the tile as about 79 um a side; the hardened tile is
       69.66 um, and 79 um tiles would need a 646 um row.
     - Minor
     - The plan states the hardened size.
     - None needed

Outcome on the layout of release 1.1 (``runs/release.rst``, commit
``32a94bf``), whose top sign-off passes every check and leaves only the
die-area goal open: L1 and D1 by ``routing`` and ``drc`` on the upright
macros; L4 and D3 by ``ir`` at 0.96% (VDD) and 1.02% (VSS), with the bumps
30 um apart in each rail, since at 40 um the band's top edge and the writer's
corner dropped 14.3 mV; D2 by the three bench cases above, which pass in
``bench``; L2 and L3 by setup at SS and by the four-state check, both passing.

Review of the buffer count
--------------------------

Release 1.1's cell-class record and its sign-off figures were read against
the design's needs. The findings below are about area, power and margins,
not function.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Half of the top's 20,529 cells are buffers that the function does not
       need (4,393 hold, 4,677 repair and 1,036 port buffers beside 6,748
       cells of logic), and each tile carries 1,685 hold buffers among its
       20,964 cells.
     - Moderate
     - P2 and P3 below, and the ports buffered ahead of global placement.
       Groups whose cause lies in the floorplan or the macros stay, and the
       cell-class record names what limits each.
     - ``make abacus_lbm-cells collide_tile-cells`` on the layouts of both
       releases (``runs/abacus_lbm_cells.rst``)
   * - P2
     - The scan stitch ignores clock-gate branches. 1,017 steps of the top's
       chains and 862 of the tile's go from one branch to another, and at
       FF they took 1,047 and 652 hold buffers.
     - Moderate
     - Both stitch scripts order the flops by branch, then by place, and
       cut the chains from that order.
     - Scan-step count of ``scripts/hold_causes.tcl``; ``make
       scan-shift-tile scan-shift-top``
   * - P3
     - The registers that take the read stream are clocked after the port
       budgets' reference pin, and the derates add to the gap at FF: 1,028
       hold buffers on ``s_axis_tdata``.
     - Moderate
     - Their gates take an early tap of the register tree, 28 ps ahead of
       the mean at SS, within the 47 ps that a port register may stand off
       it.
     - Port-path count of ``scripts/hold_causes.tcl``; the top sign-off's
       ``clocks`` and ``slack``
   * - P4
     - The skew through the hierarchy, 90.5 ps at SS, leaves under 10% of the
       100 ps limit, and most of it is the macros' deliberate lead over the
       tiles' registers. The record gives the figure without saying what it
       spans.
     - Minor
     - The record gives the span by group: the macros' clock pins first, the
       top's registers, each tile's registers, and the pins at each end.
     - ``make abacus_lbm-skew``, whose log lists each group's range
   * - P5
     - The README's power row reads "27 macros at 1.5 mW", while the macros
       carry 198.3 mW of the 319.4 mW figure.
     - Minor
     - The README splits the figure by part: tiles, macros by their Liberty
       and by the specification's 1.5 mW each, and the top's own cells.
     - ``make power-split`` on both sign-off runs

Outcome on the layouts of release 1.2 (``runs/release.rst``, commit
``2be8081``): P2 by the scan-step count, 26 steps between branches at the top
and 13 in the tile against 1,017 and 862, with the scan shift of every chain
passing; P3 by the port-path count, 691 hold buffers on the read stream
against 1,028, and the top sign-off's ``clocks`` check passing with the slot
registers 28 ps ahead of the mean at SS; P1 by the cell classes, 181,107
cells in the engine against 189,825, with the top's repair, hold and port
buffers at 8,511 against the 6,500 aimed at, which stays open; P4 and P5 in
the README, which gives the skew by group and the power by part.

RTL review
----------

The RTL of the feeder's flow control, the row counters and the configuration
crossing was read against the "RTL Review Checklist", area by area (sections 5
to 18). Each row gives what the code does and the test or assertion that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Area
     - Finding in the code
     - Covered by
   * - A, decision traceability
     - Credits are spent for the pushed-out site (``input_feeder``,
       ``pushout_kept``), the stop is decided before a strip's first beat
       (``stop``), and the core stays busy through the drain
       (``run_control``, ``RUN_DRAIN``). ``lag_sites`` carries its derivation
       N(W+1) in a comment.
     - ``workload``, ``stalls``, ``enable``, ``limits``
   * - B, accepted events
     - Beats are counted on ``s_axis_tvalid && s_axis_tready``, TLAST is
       checked only on accepted beats, and credits return when the writer
       reads an entry out, not when it is offered.
     - ``tlast``, ``stalls``
   * - C, simultaneous events
     - A spend and a return in one cycle cancel in ``credit_counter``. A strip
       entering and leaving the trailing counters in one cycle leaves
       ``lag_strips`` unchanged. Setting the start-pending flag wins over its
       clear in one fabric cycle. A read right behind a write returns the new
       value.
     - Credit assertions in ``credit_counter``, ``illegal_config``
   * - D, width and sign
     - Credits are 8 bits for 0 to 128, the lag counter 11 bits for up to
       8 x 129, row and strip counters 16 bits. ``rows_last`` and
       ``width_last`` subtract one from values that the range check keeps
       non-zero. A zero width computed before the check is never used,
       because the run is refused in ``RUN_CHECK``.
     - ``illegal_config``, ``limits`` (W = 2N+1, H = 1)
   * - E, reset
     - Each domain has its own synchronizer and synchronous reset. A core
       reset returns the credits to 128, sets the tiles' row marks to flush and
       clears READY and the sticky errors, which the specification ties to
       the core reset. The ENABLE synchronizer has no reset, and a
       reset-cleared shift register marks when its samples are real.
     - ``core_reset``, ``fabric_reset``, ``resets``
   * - F, state machines
     - ``run_control`` and the feeder have a default branch back to idle.
       The drain waits on the sink by design, since BUSY must cover the last
       accepted beat.
     - ``stalls`` (sink freeze), ``limits``
   * - G, clock domain crossings
     - Only levels cross: ENABLE, BUSY, READY, both errors, and the start
       acknowledge as a toggle whose edge is taken after the second stage.
       The configuration words are held stable by refusing writes while
       ENABLE or BUSY is set, and the core copies them only when the
       synchronized ENABLE allows. Either side can be reset alone.
     - ``fabric_reset`` (reset at each fabric cycle around the ENABLE write),
       ``resets``
   * - H, states after recovery
     - After a core reset the first sites of each tile carry reset marks and
       sit at columns 65 and up, so their row-buffer writes never meet a read
       of the first real row. The start pending flag clears when READY falls.
     - ``core_reset``, the row-buffer assertion
   * - I, parameters
     - ``CASCADE_DEPTH`` (6 to 8) sizes the lag, the drain
       (N ``TILE_LATENCY`` + 4 cycles) and the width limit 2N+1. No
       elaboration-time check rejects other depths, because the RTL allows
       system tasks only in assertions.
     - Scratch runs at N = 6, 7 and 8
   * - J, assertions
     - The credit count, the writer's overflow and the row-buffer address
       rule are asserted in the RTL. They are armed only after the reset pin
       and its synchronized copy are released, because gate-level runs start
       from random states.
     - ``stalls`` reaches 125 of 128 entries, so the antecedents occur
   * - K, X propagation
     - Row marks, valid bits and addresses are reset. Data registers are not,
       and unwritten macro words never reach a tag or a control output,
       because flush rows are forced to halo.
     - Four-state runs of every test, the four-state check after reset

Review of the run-progress change
---------------------------------

The plan's run-progress change (PROGRESS and STATUS[4] DONE, release 1.3) was
reviewed before design work against the requirements, the plan and the
released interface and RTL. The runs named below are those of the patched
bench (``eco/progress/bench.patch``); ``tb/README.rst`` in the patched copy
describes them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - At a normal end BUSY falls and DONE rises in one core edge, but BUSY
       reaches STATUS through its own two-flop synchronizer while DONE needs
       the next handshake. Reads over about five fabric edges return BUSY 0
       and DONE 0, which a driver takes for a failed run. The same follows a
       fabric reset after a finished run.
     - Serious
     - BUSY travels in the held word with DONE and the count, and the word's
       BUSY also covers the cycle after the drain ends, in which DONE is set.
       STATUS.BUSY reads 1 while a start is pending, the synchronized BUSY is
       1 or the word's BUSY is 1, and after a fabric reset until the first
       word arrives.
     - ``run_end`` (back-to-back STATUS reads across each run's end, the
       fabric clock's phase swept), ``first_word`` (reads at every edge from
       R+2 to R+12 after a fabric reset)
   * - E2
     - A new run shows the previous run's DONE and count for about ten fabric
       cycles, and then PROGRESS falls to 0, a decrease within the run.
     - Serious
     - From the decision edge of a write that sets ENABLE, DONE and PROGRESS
       read 0 until a word requested after the fabric side saw the start
       acknowledged has arrived.
     - ``restart`` (back-to-back runs and a refused start, STATUS and
       PROGRESS read at every edge from B+2)
   * - E3
     - A core reset that clears the held word just before the fabric side's
       load can give a copy of DONE 1 with a count of 4 or 0, or a metastable
       copy, and a reset acknowledge makes a change that no request asked
       for.
     - Serious
     - The held word, the acknowledge and the core's request synchronizer
       take no core reset. The run control clears DONE and the count, and
       the next ordinary handshake carries the zeros.
     - The bench's assertion that the held word is static from each
       acknowledge change until the fabric side's next load;
       ``handshake_reset`` (core reset swept over every cycle of the loop,
       each read checked against the values the core held); the four-state
       check after reset
   * - E4
     - The frozen check fails the first edit: the address decoder's change
       replaces a gate, and new cells displace fill.
     - Moderate
     - The ECO adds gates ahead of the D pins of ``phase_refused`` and
       ``ahb_rdata[15:0]`` and removes no start cell. The frozen check counts
       no fill cell, and an ``except`` entry that matches no change fails it,
       so the displaced fill needs no entry.
     - ``make progress-frozen-placed``: the frozen check alone on the first
       placed ECO database, before any timing work

Outcome on the layout of release 1.3 (``runs/release.rst``, commit
``d271c70``): E1 and E2 by the runs ``run_end``, ``first_word`` and
``restart``, which pass on the RTL and in the sign-off's gate-level runs; E3
by the probe's assertion and ``handshake_reset`` (``make progress-probe``, 12
runs) and the four-state check on the patched RTL and netlist; E4 by the
frozen check alone on the first placed database (424 cells added, none moved
or removed) and on the final layout (887 added). The frozen check counts no
fill cell, so E4's fill entry was not needed; an ``except`` entry for fill
fails the check, since it matches no change.

Review of the spare-cell change
-------------------------------

Release 1.4 builds both levels from the RTL, with the run-progress change
written in as ordinary design, and adds clusters of spare cells at both levels
(``floorplan.rst``). The review of the plan for this change found the seven
faults below, each fixed in the plan as built. Each row names the check that
covers the finding, with its result in the release 1.4 run (``runs/release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 22 30 30 13

   * - #
     - Finding
     - Fix
     - Test or run
     - Status
   * - S1
     - No target for the spares' state by cell class
     - The spare check states the target for each class: gates, ties, clock
       gates and flops.
     - ``make spare-check`` (items ``gates``, ``ties``, ``clock_gates``,
       ``flops``) on the final layouts of both levels; ``make
       spare-check-faults``, with a spare input moved to a logic net
     - Met: every class passes at both levels; the fault run with a spare input on a logic net is caught
   * - S2
     - CI must see the spares
     - The floorplan stage creates the clusters as fixed instances, so the
       tile's placed DEF already holds them.
     - CI's placed-design check, ``make spare-check-placed`` (items ``share``,
       ``complete``, ``reach``, ``gates``, ``ties``) on the tile's placed DEF;
       ``make spare-check-faults`` shows the check failing on a bad input
     - Met: CI's ``tile_spares`` step passes, and its fault run is caught
   * - S3
     - Placement and masters of the spares must be kept
     - The clusters are fixed. Spare clock gates and flops are held at their
       masters by an explicit cell list that every saved stage enforces
       (``keep_spare_sizes`` in ``flow/common/setup.tcl``).
     - The spare check's ``places`` item, which compares each spare's master,
       location and orientation between the floorplan DEF and the final one;
       ``make spare-check-faults``, with a cluster moved
     - Met: 272 and 357 spare cells with the floorplan's masters, places and orientations; the moved cluster is caught
   * - S4
     - Spare flops on gated leaves of the clock tree
     - Each cluster has its own spare clock gate on the domain's ungated
       clock.
     - The scan shift of every chain with the spare flops in (``make
       scan-shift-tile scan-shift-top``); the clock columns of the spare map
       (``doc/spare_map.rst``, ``make spare-map``)
     - Met: every chain of both levels shifts with its spare flops; the map names each flop's clock gate and branch
   * - S5
     - Margin of the top's spare share
     - Spare cells make 1% to 2% of each level's logic cells.
     - The spare check's ``share`` item at both levels
     - Met: tile 1.35%, top 1.85%
   * - S6
     - The probe reads names that only the RTL keeps
     - The probe runs on the RTL, and the netlists are covered by the
       sign-off bench.
     - The locked probe on the RTL (``make progress-probe``, 12 runs, with
       ``make progress-probe-fault``); the sign-off bench on the netlists of
       both levels (``gatesim`` in the sign-off)
     - Met: the probe passes its 12 runs with its fault caught; ``gatesim`` passes at both levels
   * - S7
     - Reach of the feeder's registers to a cluster of their clock
     - The top takes 21 clusters, more than the plan's 14: 12 along the band,
       2 in the west margin, 3 in the east margin and 4 on ``fabric_clk``.
     - The spare check's ``reach`` item on the top's final database (``make
       spare-check``) and its placed one (``make spare-check-top-placed``)
     - Met: worst 25.6 um at the top on the final layout

Review of the metal-only change
-------------------------------

Release 1.5 changes only signal wires and vias of release 1.4's routed top
(``eco/metal/``). Its checks must show that the change touches nothing but the
listed nets, that it was made on the released base, and that the accepted
writes to the read-only registers leave a run alone. Each row names the check
that covers the finding. Their results are recorded with the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 22 30 30 13

   * - #
     - Finding
     - Fix
     - Test or run
     - Status
   * - M1
     - Every net outside the change, supply included, must keep its wires on
       every layer
     - The frozen table of ``signoff/abacus_lbm_metal.toml`` holds every wired
       layer (M1 to M9, V1 to V8) and lists the change's seven nets under
       ``except``, so the same check shows every other net unchanged.
     - The frozen check of ``signoff/abacus_lbm_metal.toml`` on the changed
       top; once on a database in which one net outside the list was routed
       again (``make metal-frozen-fault``)
     - Met: frozen passes 24 of 24 items with 7 nets rerouted, the list's 7;
       the fault run fails on ``_10177_`` on every layer that it crosses
       (``runs/abacus_lbm_metal.rst``)
   * - M2
     - The change must be made on release 1.4's layout as released
     - Both levels' full SHA-256 of the final DEF and database are committed
       in ``eco/metal/base_digests.sha256``, from a ``THREADS=8`` build whose
       DEF digests match those of release 1.4's spare map. ``make
       metal-base-check`` compares every rebuild of the base with them, in
       ``make signoff``.
     - ``make metal-base-check``; ``make metal-base-check-fault``, with a
       changed base DEF
     - Met: 4 of 4 layouts equal in the release run; the fault run on a DEF
       with one point moved by 36 nm is caught (``runs/abacus_lbm_metal.rst``)
   * - M3
     - An accepted write to STATUS, DEPTH or PROGRESS must change no register
       and nothing of a run
     - Only the write term is taken out of the address-phase refusal. The
       register write still decodes only CONTROL and OMEGA to STRIPS, so the
       accepted write reaches no register.
     - The patched bench's read-only write tests during busy runs at W = 17
       and W = 128 (``eco/metal/bench.patch``): CONTROL, OMEGA to STRIPS and
       DEPTH unchanged, STATUS and PROGRESS following the bench's model, and
       the output equal to the model's
     - Met: the ``read_only`` run passes on the patched RTL, in the changed
       top's sign-off bench (16 of 16) and on its final netlist (gate
       simulation, 24 of 24); it fails on eight faulted copies of the RTL
       (``runs/abacus_lbm_metal.rst``)

Review of the 1.2 GHz grade
---------------------------

Release 1.6 closes release 1.5's function at 833 ps in release 1.5's outlines,
pins and places (``runs/collide_tile_fast.rst``, ``runs/abacus_lbm_fast.rst``).
Each row names the check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 22 30 30 13

   * - #
     - Finding
     - Fix
     - Test or run
     - Status
   * - F1
     - The tile's outline follows its netlist, so a faster netlist would grow
       the side and move every tile, macro and pin of the top
     - The grade's tile floorplan (``flow/collide_tile_fast/floorplan.tcl``)
       takes the side, every pin and every spare place from release 1.5's
       abstract and floorplan, checks each pin to the database unit, and
       reports the utilization that the faster netlist brings
     - ``make fast-compare-tile fast-compare-top``, with ``make
       fast-abstract-fault`` (a tile pin moved by one M4 track, a macro moved by
       1 um); pin offsets in ``make fast-own-checks``
     - Met: both outlines, all pins and all tile and macro places equal; the
       tile's abstract equals release 1.5's byte for byte; utilization 62.1%
       with scan, 4.1 points over 58%; both faults caught
   * - F2
     - The top's worst path is a register path, which loses the whole 110 ps
     - The survey of release 1.5's layouts grouped every path under 110 ps by
       cause before the first fast run, each group with its planned fix
       (``make slack-survey``); ``make fast-slack-survey`` repeats it on the
       grade's layouts
     - The fast top's sign-off setup slack at SS
     - Met: top setup +17.4 ps at SS on the writer's entry gate, which
       synthesis and repair at 833 ps closed with SLVT buffers on the
       crossing wire; a placement fix of its cone (run 2) was tried and
       rejected (``runs/abacus_lbm_fast.rst``)
   * - F3
     - The tile's need is 85 ps (9.6%) and the flow's repair takes no SLVT
     - Synthesis at 833 ps under the tile's leakage price (0.2) restructures
       the collision's cones and takes 14.3% SLVT; layout repair stays in LVT,
       and no SLVT flop or clock gate was needed
     - SLVT share after synthesis, placement, clock tree and routing in the
       run records; ``make check-targets`` in ``make fast-own-checks``
     - Met: tile setup +21.8 ps at 833 ps; the engine's SLVT share 13.5%,
       6.4%, 5.9%, 6.0% after those stages, 6.0% of the final logic cells
   * - F4
     - At 833 ps the locked top bench nearly locks the two clocks
     - ``designs/abacus_lbm_fast.json`` runs the bench's core clock at
       830 ps (``period_ns``) and gives 833 ps as the timing target
       (``target_ns``), since sign-off holds the SDC's period to the target
     - The fast top sign-off's bench and gate-level runs, with their times
     - Met: 12 bench runs of 16 items pass at 830 ps, the core and handshake
       resets' run ending at 49 us against the 100 us watchdog (release 1.5:
       44 us), in 9.9 s of wall time for all twelve; gate simulation 24 of 24
       (``runs/release.rst``)
   * - F5
     - The port-skew bound tightens to 41.65 ps
     - The grade's clock stage (``flow/abacus_lbm_fast/clock.tcl``) aims the
       read stream's registers at 22 ps ahead of the mean
     - The fast top sign-off's port skew
     - Met: lead 21.8 ps at the clock stage, port skew 21.3 ps at sign-off

Review of the six-tile derivative
---------------------------------

Release 1.7 builds ``abacus_lbm`` at N = 6 on release 1.5's tile
(``runs/abacus_lbm_n6.rst``). Each row names the check that covers the
finding.

.. list-table::
   :header-rows: 1
   :widths: 5 22 30 30 13

   * - #
     - Finding
     - Fix
     - Test or run
     - Status
   * - N1
     - The top's clock stage cannot build a six-tile trunk: it halves over
       exactly eight tile pins, and a plain three-leaf branch leaves the outer
       leaves 71.7 um longer, about 10 ps at SS
     - ``flow/abacus_lbm_n6/clock.tcl``: root at the channel between tiles 2
       and 3, a branch under tiles 1 and 4, the middle leaf matched by a
       detour of its buffer along the strip, the six leaf arrivals reported at
       SS and FF; the macros on branches of their own
     - The clock stage's report; ``make n6-own-checks`` (the six tiles' clock
       pins within 5 ps and the skew through the hierarchy at SS and FF, flat
       hold between every tile pair at FF), with ``make n6-check-faults``
     - Met: leaves within 1.3 ps (SS) and 1.7 ps (FF) at the tree stage, 1.9
       and 2.1 ps on the final layout; skew 99.3 ps (SS) and 58.9 ps (FF);
       every tile pair meets hold at FF
   * - N2
     - The flat timing, skew and floorplan checks refuse six tiles
     - ``flow/abacus_lbm_n6/flat_design.tcl`` runs the locked flat design at
       six tiles; ``scripts/flat_timing.tcl`` and ``scripts/clock_skew.tcl``
       take its path from ``FLAT_DESIGN``, and
       ``scripts/check_top_floorplan.tcl`` its counts from
       ``TOP_TILE_COUNT`` and ``TOP_MACRO_COUNT``, with release 1.5's as
       defaults
     - The derivative's flat timing, skew and floorplan steps in ``make
       signoff``, release 1.5's same steps unchanged; each changed check seen
       to fail at six tiles in ``make n6-check-faults``
     - Met: all three pass at six tiles; release 1.5's skew logs came out byte
       for byte as before; 12 of 12 faults caught
   * - N3
     - The six-tile engine alone cannot pass its levels check from a clean
       checkout, since no tile sign-off would have judged the tile's GDS
     - ``make signoff-n6`` rebuilds release 1.4's tile, checks it against the
       base digests (``make n6-tile-digests``) and signs it off before the
       six-tile top; ``make signoff`` signs the tile off once for every top
     - ``make signoff-n6``; the release run's levels check
     - Met in the release run (``runs/release.rst``); ``make signoff-n6`` from
       a clean checkout was not run on its own
