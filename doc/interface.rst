Abacus-LBM interface
====================

This page gives what you see at the ports and registers of ``abacus_lbm`` and
``collide_tile``. Timing budgets and the data format are in
:doc:`specification`.

Top ports
---------

=====================  =====  =====  ==========================================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  ==========================================================
core_clk               in     1      core clock, 943 ps, or 833 ps in the 1.2 GHz grade
core_rst_n             in     1      core reset, asynchronous, active low
fabric_clk             in     1      AHB-Lite clock, 2.5 ns, asynchronous to core_clk
fabric_rst_n           in     1      fabric reset and HRESETn, active low, released on fabric_clk
s_axis_tdata           in     256    read stream data (core_clk)
s_axis_tvalid          in     1      read stream valid
s_axis_tready          out    1      read stream ready
s_axis_tlast           in     1      last beat of an input row
m_axis_tdata           out    256    write stream data (core_clk)
m_axis_tkeep           out    32     valid bytes, all ones but in the last beat of a row
m_axis_tvalid          out    1      write stream valid
m_axis_tready          in     1      write stream ready
m_axis_tlast           out    1      last beat of an output row
ahb_sel                in     1      HSEL (fabric_clk)
ahb_addr               in     8      HADDR
ahb_trans              in     2      HTRANS
ahb_write              in     1      HWRITE
ahb_size               in     3      HSIZE
ahb_wdata              in     32     HWDATA
ahb_ready              in     1      HREADY
ahb_readyout           out    1      HREADYOUT
ahb_resp               out    1      HRESP, 1 for ERROR
ahb_rdata              out    32     HRDATA
result_bus_in          in     265    pass-through bus from the west (core_clk)
result_bus_out         out    265    pass-through bus to the east, N cycles later
scan_en                in     1      scan shift enable, 0 in functional mode
scan_in                in     8      scan chain inputs
scan_out               out    8      scan chain outputs
=====================  =====  =====  ==========================================================

Both streams follow AXI4-Stream. A beat moves in a cycle where TVALID and
TREADY are both high. The writer holds TDATA, TKEEP and TLAST stable while
TVALID is high and TREADY low. ``s_axis_tready`` is low while the core is idle
and after a stop decision. ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tkeep`` and ``m_axis_tlast`` are low from the third ``core_clk`` edge
that samples ``core_rst_n`` low, because the reset passes a two-flop
synchronizer.

Registers
---------

The registers are 32 bits wide at word addresses on ``fabric_clk``. Only word
transfers (``ahb_size`` = 2) are accepted. Fields not listed read zero and are
ignored on write. A word write to a read-only register (STATUS, DEPTH or
PROGRESS) is accepted and ignored.

This page describes release 1.5. The RTL in ``rtl/`` is release 1.4's, and
``make`` applies ``eco/metal/rtl.patch`` to a copy of it for release 1.5
(``make metal-sources``, into ``build/abacus_lbm_metal/src/``).

=======  =========  ======  ===========  =================================================================
Offset   Name       Access  Reset        Fields
=======  =========  ======  ===========  =================================================================
0x00     CONTROL    RW      0            [0] ENABLE
0x04     STATUS     RO      0x1          [0] BUSY, [1] CONFIG_ERROR, [2] READY, [3] FRAME_ERROR, [4] DONE
0x08     OMEGA      RW      0x800        [11:0] relaxation rate, 11 fraction bits
0x0C     RHO_IN     RW      0            [15:0] inlet density deviation, Q1.14
0x10     UX_IN      RW      0            [15:0] inlet velocity x, Q1.14
0x14     UY_IN      RW      0            [15:0] inlet velocity y, Q1.14
0x18     WIDTH      RW      128          [7:0] strip width W, 2N+1 to 128
0x1C     ROWS       RW      1            [15:0] strip height H, 1 to 65535
0x20     STRIPS     RW      1            [15:0] strips in a run, 1 to 65535
0x24     DEPTH      RO      0x10 + N     [3:0] cascade depth N, [7:4] REVISION, reads 1
0x28     PROGRESS   RO      0            [15:0] strips written in the current or last run
=======  =========  ======  ===========  =================================================================

Offsets above 0x28 are unmapped. STATUS[4] DONE and PROGRESS exist since
release 1.3. In release 1.2 and earlier, offset 0x28 is unmapped and a read of
it gets the ERROR response. DEPTH[7:4] REVISION exists since release 1.5 and
reads 0 in earlier releases, so DEPTH reads 0x18 in release 1.5 and 0x08 in
release 1.4 at N = 8. The six-tile derivative of release 1.7 reads 0x16.

Status fields
~~~~~~~~~~~~~

* BUSY reads 1 from the write that sets ENABLE until the core has acknowledged
  its start decision, and while the core runs a run and its flush. It also
  reads 1 while the last run-progress word carries BUSY, and after a fabric
  reset until the first word has arrived. At a normal end it therefore falls
  with the word that sets DONE.
* CONFIG_ERROR is set by the core when its copy of the configuration is out of
  range at a start. The run is then refused.
* FRAME_ERROR is set by the feeder when TLAST does not fall on the last beat of
  an input row. The run then stops at the next strip boundary. The feeder
  frames rows by its beat count and only checks TLAST, so the strip with the
  error is processed as counted.
* READY is set once the core, after its reset, has sampled ENABLE low. While it
  is clear, a write that sets ENABLE is refused.
* DONE is set when a run ends after its last strip, once all STRIPS strips
  have been written and the flush has ended, with FRAME_ERROR clear. A run
  that ends early (ENABLE cleared, or the stop after FRAME_ERROR) or is
  refused leaves it clear. ENABLE cleared during the last strip ends nothing
  early, since no strip follows, and DONE is set.

Both error bits are sticky. They clear when a run starts and at a core reset.
DONE is sticky too. It clears when the core takes a start, also one that is
then withdrawn or refused, and at a core reset.

Run progress
~~~~~~~~~~~~

PROGRESS counts the strips of the current or last run whose last output beat
has been accepted on the write stream. It clears with DONE and keeps its final
value after the run. Within a run, successive reads of PROGRESS never
decrease, and once DONE reads 1, PROGRESS reads STRIPS.

From the decision edge of a write that sets ENABLE, DONE and PROGRESS read 0
until a word that the core loaded after it took the start has arrived. No value
of the previous run therefore shows in the new one.

BUSY, DONE and the count reach the fabric side together, as one word that the
fabric side requests again as soon as it has taken the last one (see Run
progress in the specification). Except where DONE and PROGRESS are held at 0,
after a write that sets ENABLE as above or after a fabric reset, a read returns
the word's BUSY, DONE and count exactly as the core held them at one instant no
more than 10 ``fabric_clk`` cycles (25 ns) before its decision edge, and never
a mix of two words.

Transfers
~~~~~~~~~

``ahb_readyout``, ``ahb_resp`` and ``ahb_rdata`` each come from a register
clocked by ``fabric_clk``, so no path runs from a bus input to a bus output
within a cycle. The slave samples an address phase at a rising edge of
``fabric_clk`` where ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are all
high. IDLE and BUSY transfers (``ahb_trans[1]`` low) are not sampled, and
``ahb_trans[0]`` is not read, so a SEQ transfer is handled as a NONSEQ one.

Every sampled transfer, read or write, accepted or refused, takes one wait
state. In the cycles below, edge A samples the address phase and edge B ends
the wait state. Edge B is the decision edge. At that edge a write's
``ahb_wdata`` is sampled, checked and, if accepted, written into its register,
and a read's register is sampled into ``ahb_rdata``. Every check uses the
register and status values held just before edge B.
Where a transfer waits for the fabric reset (see below), the wait state
repeats and B is the edge that ends the last one.

===========  ===================  =================  ============  ======================
Cycle        Transfer             ``ahb_readyout``   ``ahb_resp``  ``ahb_rdata``
===========  ===================  =================  ============  ======================
A to B       any (wait state)     0                  0             0
B to C       accepted write       1                  0             0
B to C       accepted read        1                  0             the register's value
B to C       refused, ERROR 1     0                  1             0
C to D       refused, ERROR 2     1                  1             0
===========  ===================  =================  ============  ======================

An accepted transfer therefore ends at edge C and a refused one at edge D.
``ahb_rdata`` is zero in every cycle but the last cycle of an accepted read.
With no transfer in its data phase the slave drives ``ahb_readyout`` high,
``ahb_resp`` low and ``ahb_rdata`` zero, so an IDLE or BUSY transfer, or a
cycle with ``ahb_sel`` low, gets a zero-wait OKAY response.

The next address phase is sampled at the edge that ends a transfer (C or D),
because ``ahb_ready`` is low until then. Back-to-back accepted transfers
therefore take two cycles each. During the first ERROR cycle the master may
change the next transfer to IDLE, as AHB-Lite allows. While its own transfer
is in the data phase with ``ahb_readyout`` low, the slave ignores ``ahb_sel``
and ``ahb_trans``, because the bus then holds ``ahb_ready`` low.

A transfer is refused in the cases below and then changes nothing.

=============================================  =============================================
Transfer                                       Why it is refused
=============================================  =============================================
write to OMEGA through STRIPS                  ENABLE is 1, a start is pending or the core
                                               is busy
write of WIDTH outside 2N+1 to 128             the row counters would alias or keep no site
write of ROWS or STRIPS as zero                the feeder would wait for 65,536 rows
write that sets ENABLE while READY is 0        the core could not see ENABLE low first
write that clears ENABLE while a start is      the core may not have seen the rise yet
pending, from the write that sets ENABLE
until the core acknowledges its start
decision, also while an earlier run still
drains
any transfer to an unmapped offset             no register
any transfer with ``ahb_size`` other than 2    only word transfers
=============================================  =============================================

A word write to STATUS, DEPTH or PROGRESS is not refused, whatever the state
of ENABLE, a start or the core. It takes the usual wait state and ends with OKAY
at edge C, and it changes no register and nothing of a start or a run.
Release 1.4 and earlier refused it with ERROR.

Note that the refusal of a configuration write follows ENABLE, a pending start
and the core's BUSY through its synchronizer, and not the BUSY of the
run-progress word. Since release 1.3, STATUS.BUSY can read 1 for a few cycles
after the core has gone idle, and a configuration write in those cycles is
accepted.

Reset of the fabric side
~~~~~~~~~~~~~~~~~~~~~~~~

The fabric side has two resets. The AHB-Lite front end (the registers that
drive ``ahb_readyout``, ``ahb_resp`` and ``ahb_rdata`` and hold the sampled
address phase) takes ``fabric_rst_n`` directly as the bus's HRESETn. The
configuration registers, the start flag and the status synchronizers behind
it take ``fabric_rst_n`` through a two-flop synchronizer.

``fabric_rst_n`` must be released synchronously to ``fabric_clk`` and within
the AHB-Lite input budget, as HRESETn is. Its assertion can be asynchronous.
Take R as the first rising edge of ``fabric_clk`` at which ``fabric_rst_n`` is
sampled high after a reset.

* From the first edge at which ``fabric_rst_n`` is sampled low until edge R,
  ``ahb_readyout`` is 1, ``ahb_resp`` 0 and ``ahb_rdata`` zero. A transfer in
  its data phase at that first edge is abandoned and changes nothing, and no
  address phase is sampled at any edge where ``fabric_rst_n`` is low. The bus
  drives IDLE during reset.
* The front end samples address phases from edge R on.
* The registers behind the front end are held in reset up to and including
  edge R+1 and can be written from edge R+2 on. A transfer is decided only at
  an edge where they are out of reset, so a transfer sampled at edge R gets a
  second wait state and is decided at edge R+2. A transfer sampled at R+1 or
  later takes the usual single wait state.
* STATUS reads 0x1 (BUSY alone) in a read decided at edge R+2 or R+3. From
  edge R+4 on, CONFIG_ERROR, READY and FRAME_ERROR follow the core's state
  through the two-flop synchronizers. A write to OMEGA through STRIPS decided
  at R+2 or R+3 is refused, because the synchronized BUSY leaves reset at 1.
  From R+4 on it follows the core.
* BUSY, DONE and PROGRESS wait for the first run-progress word. Its request
  leaves at edge R+2, and the word is taken at edge R+5 at the earliest and
  R+7 at the latest. A read decided at edge R+5 or earlier returns BUSY 1,
  DONE 0 and PROGRESS 0, and a read decided at R+8 or later shows that word or
  a later one. Whether a read decided at R+6 or R+7 shows it
  depends on the phase of the two clocks and on whether a synchronizer stage
  resolves late.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=======================================================  ===================================================
Event                                                    Outcome
=======================================================  ===================================================
A credit spent and one returned in one cycle             The count is unchanged.
Write of 1 to CONTROL while ENABLE is 1, at any time     Accepted and ignored. It is not a write that sets
                                                         ENABLE, so it starts nothing and hides nothing.
Fabric reset after the write that sets ENABLE            The start is kept, and the run stops at the next
                                                         strip boundary and flushes. Only where ENABLE
                                                         clears before the core copies the registers, or in
                                                         the core cycle after the copy, is the start
                                                         withdrawn, with no beat taken. That can happen only
                                                         while the core still drains an earlier run.
ENABLE cleared during a run                              The run stops at a strip boundary, even if ENABLE
                                                         is set again before that boundary. Configuration
                                                         and run control in :doc:`specification` gives how
                                                         soon after the clear a strip is still taken. A new
                                                         run then starts once the flush is done.
Configuration write while a start is pending or the      Refused with ERROR.
core is busy
Word write to STATUS, DEPTH or PROGRESS while a start    Accepted with OKAY and ignored. The start, the run
is pending or the core is busy                           and what STATUS and PROGRESS show are unchanged.
Core reset during a run                                  The run ends at once. The tiles' row marks become
                                                         flush, credits return to 128, READY clears.
Core reset while ENABLE is high                          No start until ENABLE has been seen low again. A
                                                         start still pending ends when READY falls, so
                                                         ENABLE can then be cleared.
Fabric reset during a run                                ENABLE clears, the run stops at the next strip
                                                         boundary and flushes.
Both resets                                              Both domains start from reset. The core starts only
                                                         after ENABLE has been seen low. The first
                                                         run-progress word after release carries BUSY 0,
                                                         DONE 0 and PROGRESS 0.
Write, then a read of the same register right behind it  The read returns the written value, because the
                                                         write is decided at its own edge B and the read two
                                                         edges later at the earliest.
Write that sets ENABLE, then a read of STATUS right      BUSY reads 1.
behind it
Start acknowledge, or READY falling with a core reset,   The transfer is judged and read on the values held
at a transfer's decision edge                            before that edge, so a start still counts as
                                                         pending and READY as it was.
Start acknowledge at the decision edge of a write that   The new start is pending, because the write takes
sets ENABLE                                              precedence over the acknowledge.
Core status changing at a read's decision edge           The read returns the status held before that edge.
Core reset during a transfer                             The transfer completes as usual. The core's state
                                                         reaches STATUS only through the synchronizers.
Next address phase during this slave's wait state or     Not sampled, because ``ahb_ready`` is low. It is
first ERROR cycle                                        sampled at the edge that ends the transfer, unless
                                                         the master has changed it to IDLE.
Fabric reset during a transfer's wait state or ERROR     The transfer is abandoned and changes nothing.
response                                                 From the first edge with ``fabric_rst_n`` low,
                                                         ``ahb_readyout`` is 1 and ``ahb_resp`` 0.
Transfer sampled at edge R, the first edge after a       Two wait states. It is decided at edge R+2, the
fabric reset                                             first edge at which the configuration registers are
                                                         out of reset. A write to OMEGA through STRIPS is
                                                         refused there, as Reset of the fabric side gives.
A strip's end in the cycle of a run start                Cannot happen, because the writer signals the last
                                                         strip end of a run before the drain ends and the
                                                         core starts only from idle. Were they to meet, the
                                                         start clears the count and that strip is not
                                                         counted.
Reads of STATUS across a run's end                       BUSY reads 1 until the word that sets DONE has
                                                         arrived, so no read after a normal end returns BUSY
                                                         and DONE both 0. After a run that ends early, BUSY
                                                         falls with DONE 0.
Write that sets ENABLE while an older run-progress word  The older word is taken but not shown. DONE and
is in flight                                             PROGRESS read 0 from the write's decision edge
                                                         until a word that the core loaded after it took the
                                                         start has arrived.
Core reset while a run-progress request is on its way    The handshake completes, because its core-side
to the core                                              flops take no core reset. The word carries either
                                                         the values from before the reset or the cleared
                                                         ones, not a mix, and the next word carries DONE 0
                                                         and PROGRESS 0.
Core reset while a run-progress acknowledge is on its    The held word does not change, so the fabric side
way back                                                 takes the values from before the reset. The next
                                                         word carries DONE 0 and PROGRESS 0.
Fabric reset while a run-progress request is on its way  Nothing from that handshake is shown. The minimum
to the core, or while its acknowledge is on its way      reset length lets the cut handshake end before the
back                                                     first request after release. BUSY reads 1 and DONE
                                                         and PROGRESS read 0 until the first word arrives,
                                                         which carries DONE and the count as the core holds
                                                         them.
=======================================================  ===================================================

Collide tile ports
------------------

All tile ports are on ``core_clk``. Every output is driven by a register.

======================  =====  =====  =====  =====================================================
Port                    Dir    Bits   Edge   Meaning
======================  =====  =====  =====  =====================================================
site_in_valid           in     1      west   a site arrives
site_in_data            in     146    west   populations and tag
site_in_mark            in     5      west   marks
site_out_valid          out    1      east   a site leaves, TILE_LATENCY cycles after its release
site_out_data           out    146    east   updated populations and tag
site_out_mark           out    5      east   marks of the emitted site
result_bus_in           in     265    west   pass-through bus
result_bus_out          out    265    east   the bus, one cycle later
rowbuf_read_enable      out    3      north  read enable, one bit a macro
rowbuf_read_address     out    21     north  read address, 7 bits a macro
rowbuf_read_data        in     192    north  read data, 64 bits a macro, the cycle after the read
rowbuf_write_enable     out    3      north  write enable, one bit a macro
rowbuf_write_address    out    21     north  write address, 7 bits a macro
rowbuf_write_data       out    192    north  write data, 64 bits a macro
cfg_omega               in     12     south  relaxation rate
cfg_rho_in              in     16     south  inlet density deviation
cfg_ux_in               in     16     south  inlet velocity x
cfg_uy_in               in     16     south  inlet velocity y
core_clk                in     1      south  clock
core_rst_n              in     1      south  synchronized core reset, registered again inside
scan_en                 in     1      south  scan shift enable
scan_in                 in     8      south  scan chain inputs
scan_out                out    8      south  scan chain outputs
======================  =====  =====  =====  =====================================================

Macro ``k`` of a tile uses bits ``7k+6`` to ``7k`` of each address port and bits
``64k+63`` to ``64k`` of each data port. Macros 0 and 1 hold the one-row delay
and macro 2 the second-row delay.
