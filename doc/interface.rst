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
core_clk               in     1      core clock, 943 ps
core_rst_n             in     1      core reset, asynchronous, active low
fabric_clk             in     1      AHB-Lite clock, 2.5 ns, asynchronous to core_clk
fabric_rst_n           in     1      fabric reset, asynchronous, active low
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
TVALID is high and TREADY low. ``s_axis_tready`` is low during ``core_rst_n``,
while the core is idle and after a stop decision. ``m_axis_tvalid``, ``m_axis_tkeep`` and
``m_axis_tlast`` are low during ``core_rst_n``.

Registers
---------

The registers are 32 bits wide at word addresses on ``fabric_clk``. Only word
transfers (``ahb_size`` = 2) are accepted. Fields not listed read zero and are
ignored on write.

=======  =========  ======  ===========  =======================================================
Offset   Name       Access  Reset        Fields
=======  =========  ======  ===========  =======================================================
0x00     CONTROL    RW      0            [0] ENABLE
0x04     STATUS     RO      0x1          [0] BUSY, [1] CONFIG_ERROR, [2] READY, [3] FRAME_ERROR
0x08     OMEGA      RW      0x800        [11:0] relaxation rate, 11 fraction bits
0x0C     RHO_IN     RW      0            [15:0] inlet density deviation, Q1.14
0x10     UX_IN      RW      0            [15:0] inlet velocity x, Q1.14
0x14     UY_IN      RW      0            [15:0] inlet velocity y, Q1.14
0x18     WIDTH      RW      128          [7:0] strip width W, 2N+1 to 128
0x1C     ROWS       RW      1            [15:0] strip height H, 1 to 65535
0x20     STRIPS     RW      1            [15:0] strips in a run, 1 to 65535
0x24     DEPTH      RO      N            [3:0] cascade depth N
=======  =========  ======  ===========  =======================================================

Status fields
~~~~~~~~~~~~~

* BUSY reads 1 from the write that sets ENABLE until the core has acknowledged
  its start decision, and while the core runs a run and its flush. After a
  fabric reset it reads 1 until the core's state has been sampled.
* CONFIG_ERROR is set by the core when its copy of the configuration is out of
  range at a start. The run is then refused.
* FRAME_ERROR is set by the feeder when TLAST does not fall on the last beat of
  an input row. The run then stops at the next strip boundary.
* READY is set once the core, after its reset, has sampled ENABLE low. While it
  is clear, a write that sets ENABLE is refused.

Both error bits are sticky. They clear when a run starts and at a core reset.

Responses
~~~~~~~~~

Accepted transfers complete with no wait state and an OKAY response. A refused
transfer gets the two-cycle ERROR response (``ahb_readyout`` low and
``ahb_resp`` high, then both high) and changes nothing. A transfer is refused
in these cases.

=============================================  =============================================
Transfer                                       Why it is refused
=============================================  =============================================
write to OMEGA through STRIPS                  ENABLE or BUSY reads 1
write of WIDTH outside 2N+1 to 128             the row counters would alias or keep no site
write of ROWS or STRIPS as zero                the feeder would wait for 65,536 rows
write that sets ENABLE while READY is 0        the core could not see ENABLE low first
write that clears ENABLE while a start is      the core may not have seen the rise yet
pending (BUSY from the write alone)
write to STATUS or DEPTH                       read-only
any transfer to an unmapped offset             no register
any transfer with ``ahb_size`` other than 2    only word transfers
=============================================  =============================================

Where requests meet
~~~~~~~~~~~~~~~~~~~

=======================================================  ===================================================
Event                                                    Outcome
=======================================================  ===================================================
A credit spent and one returned in one cycle             The count is unchanged.
ENABLE written to 1 during the core's copy               The core copies only from idle after seeing ENABLE
                                                         low, so a write during a run has no effect until
                                                         the next start.
Fabric reset during the core's copy                      The copy is discarded, because ENABLE is low three
                                                         core cycles after the copy.
ENABLE cleared during a run                              The run stops before the next strip's first beat,
                                                         even if ENABLE is set again before that boundary.
                                                         A new run then starts once the flush is done.
Configuration write while BUSY                           Refused with ERROR.
Core reset during a run                                  The run ends at once. The tiles' row marks become
                                                         flush, credits return to 128, READY clears.
Core reset while ENABLE is high                          No start until ENABLE has been seen low again.
Fabric reset during a run                                ENABLE clears, the run stops at the next strip
                                                         boundary and flushes.
Both resets                                              Both domains start from reset. The core starts
                                                         only after ENABLE has been seen low.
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
