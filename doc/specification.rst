Abacus-LBM specification
========================

Abacus-LBM advances a strip of a D2Q9 lattice Boltzmann domain by N timesteps in
one pass. The strip arrives row by row on a 256-bit AXI4-Stream at one site per
core cycle, passes through a cascade of N collide tiles, each of which applies
one stream-and-collide step, and leaves on a second 256-bit stream. N is 8 at
the design point, so the engine performs 8 site-updates per cycle, of which 7
survive once the halo is dropped. The engine is one hard macro on ASAP7 at
1.06 GHz (943 ps at SS, 0.63 V, 100 C), and in a second grade at 1.2 GHz
(833 ps), described at the end of this page.

The engine is built at two levels. The tile ``collide_tile`` is hardened once
and placed N times in a row. The top ``abacus_lbm`` holds the tiles, the 27
row-buffer macros, the input feeder, the output writer and the configuration
block. Ports and registers are listed in :doc:`interface`.

Sites and streams
-----------------

A site is nine 16-bit populations and a 2-bit tag, 146 bits in all. Population
``i`` occupies bits ``16i+15`` to ``16i`` in the D2Q9 order rest, E, N, W, S,
NE, NW, SW, SE, and the tag occupies bits 145 to 144.

=====  =======  ==========================
Tag    Name     Meaning
=====  =======  ==========================
0      fluid    collided
1      wall     half-way bounce-back wall
2      inlet    fixed equilibrium
3      halo     outside the valid region
=====  =======  ==========================

Sites are addressed as ``(x, r)``, with column ``x`` from 0 to W-1 and row
``r`` counted in arrival order. North is the direction of increasing ``r``. The
lattice velocities in ``(x, r)`` are therefore rest (0,0), E (1,0), N (0,1),
W (-1,0), S (0,-1), NE (1,1), NW (-1,1), SW (-1,-1) and SE (1,-1).

Rows are packed back to back from bit 0 of a row's first beat, so site ``j`` of
a row occupies bits ``146j+145`` to ``146j`` of the row's bit string, and beat
``b`` carries bits ``256b+255`` to ``256b``. Every row starts on a new beat, so a
row of W sites takes ``ceil(146 W / 256)`` beats, and a 128-site row is exactly
73 beats. TLAST marks the last beat of each row on both streams. On the read
stream the bits of a row's last beat above the row are ignored. On the output
stream TKEEP marks the bytes of the last beat that hold row bits, and every bit
of that beat above the row reads zero.

Runs and strips
---------------

A run is a number of strips of the same width W and height H, sent back to
back. The feeder unpacks beats into one site per cycle and attaches five marks
to each site.

====  ============  ======================================
Bit   Mark          Set on
====  ============  ======================================
0     first column  ``x = 0``
1     last column   ``x = W-1``
2     first row     ``r = 0`` of a strip
3     last row      ``r = H-1`` of a strip
4     flush         every site of a flush row
====  ============  ======================================

After the last strip of a run the feeder appends N+1 flush rows of W halo
sites (tag 3, populations zero, column marks as usual, row marks clear), which
push the run's last rows out of the cascade. Strips inside a run need no flush
rows, so the rate stays at one site per cycle across strip boundaries.

The stream positions are counted in valid sites. Invalid cycles (gaps) carry
nothing, and every unit advances its counters only on valid sites.

One timestep
------------

The result of one tile on one strip is defined on the whole strip, and the
reference model (``model/lbm_reference_pkg.sv``) computes it this way.

Neighbours outside columns 0 to W-1 and rows 0 to H-1 of the strip read as
halo. For a centre site ``(x, r)`` with tag T:

* A halo site stays halo. A wall site stays wall. Both output zero populations.
* An inlet site keeps its tag and outputs the equilibrium of the configured
  inlet density and velocity.
* A fluid site with any of its eight neighbours halo becomes halo and outputs
  zero populations.
* Any other fluid site pulls ``p_i = g_i(x - cx_i, r - cr_i)`` for each
  direction ``i``. Where that upstream neighbour is a wall, it pulls its own
  opposite population instead, ``p_i = g_opp(i)(x, r)`` (half-way bounce-back).
  ``p_0`` is its own rest population. It then collides as below.

After N steps at most N columns at each side are halo. The writer drops exactly
N sites at each end of every row, so an output row has W-2N sites. Rows of a
strip within N of its first or last row come out halo unless those rows are
walls, so the first and last rows of a strip should be boundary rows.

Arithmetic
----------

Populations ``g`` are deviations from the lattice weight in 16-bit two's
complement with 14 fraction bits (Q1.14). The relaxation rate omega is 12-bit
unsigned with 11 fraction bits. Inlet density deviation ``rho_in`` and velocity
``ux_in``, ``uy_in`` are in the population format. All intermediate values below
are exact integers in units of ``2^-14`` (``2^-28`` for squares), and only the
named steps round or saturate.

``rne(v, s)`` divides the integer ``v`` by ``2^s`` and rounds half to even:
with ``q = floor(v / 2^s)`` and ``f = v - q 2^s``, the result is ``q + 1``
where ``f > 2^(s-1)``, or where ``f = 2^(s-1)`` and ``q`` is odd, and ``q``
otherwise. ``sat16(v)`` clamps to -32768 to 32767.

1. Moments. ``dr = sum p_i``, ``jx = p_E - p_W + p_NE - p_NW - p_SW + p_SE`` and
   ``jy = p_N - p_S + p_NE + p_NW - p_SW - p_SE``, each saturated by ``sat16``.
   An inlet site takes ``dr = rho_in``, ``jx = ux_in`` and ``jy = uy_in``.
2. Squares, exact: ``qx = jx^2``, ``qy = jy^2``, ``qp = (jx + jy)^2`` and
   ``qm = (jx - jy)^2``.
3. Projections ``u_i = c_i . j``: 0, ``jx``, ``jy``, ``-jx``, ``-jy``,
   ``jx+jy``, ``jy-jx``, ``-jx-jy``, ``jx-jy``, with squares ``s_i`` = 0, ``qx``,
   ``qy``, ``qx``, ``qy``, ``qp``, ``qm``, ``qp``, ``qm``.
4. Equilibrium terms: ``t_i = rne(9 s_i, 15)`` (4.5 u squared) and
   ``t_j = rne(3 (qx + qy), 15)`` (1.5 j squared).
5. Bracket: ``a_i = dr + 3 u_i + t_i - t_j``.
6. Equilibrium: ``geq_i = sat16(rne(a_i w_i, 16))`` with the weights 29127
   (rest), 7282 (E, N, W, S) and 1820 (diagonals), which are 4/9, 1/9 and 1/36
   rounded to 16 fraction bits.
7. Relaxation: ``d_i = p_i - geq_i`` and ``m_i = rne(omega d_i, 11)``.
8. Result: ``g'_i = sat16(p_i - m_i)`` for a fluid site and ``g'_i = geq_i``
   for an inlet site.

Omega of 0 leaves the pulled populations unchanged, and omega of 2048 (1.0)
returns the equilibrium exactly.

Collide tile
------------

Stream order
~~~~~~~~~~~~

When input site ``(x, r+1)`` arrives, the tile emits the updated site
``(x-1, r)``, and the first site of a row releases the last site of the row
before the centre row. Every input site therefore yields exactly one output
site, and the tile lags its input by W+1 sites. The cascade lags by N(W+1)
sites plus ``N TILE_LATENCY`` cycles. The first W+1 sites that a tile emits after
reset are flush sites.

The column marks of an emitted site are those of the input one site earlier,
which has the same column. Each tile keeps the row marks of the two delayed
rows in registers that reset to flush, and shifts them when a site with the
first-column mark arrives. The emitted site carries the row marks of its own
row.

Window and row delays
~~~~~~~~~~~~~~~~~~~~~

The tile holds a 3x3 window of three columns. Each valid input shifts a new
column into it: the arriving site (row ``r+1``), the same column of the centre
row from the one-row delay, and the same column of the row before from the
second-row delay. Each column carries the marks of its three rows. Populations
that move south come from the arriving row. The rest, E and W populations and
the three that move north (N, NE, NW) of the centre row come from the one-row
delay in two macros (6 populations and the tag, 98 bits). The north-moving
populations of the row before come from the second-row delay in the third macro
(3 populations and the tag, 50 bits).

.. table:: Row-buffer words

   =======  ================  =======================================
   Macro    Bits              Contents
   =======  ================  =======================================
   0        63:0              rest, E, W, N (16 bits each)
   1        33:0              NE, NW, tag; bits 63:34 written zero
   2        49:0              N, NE, NW, tag; bits 63:50 written zero
   =======  ================  =======================================

Column ``x`` of the row buffers is read when input column ``x`` arrives and
written back once the next valid site has entered the window, three sites after
its read when sites come back to back and at least two sites after it with
gaps. A read and a write can therefore meet on one address only in a row of
fewer than four sites, and rows are at least 2N+1 sites wide. Read data is
captured in the tile's window register in the cycle after the read.

After reset each tile emits one site with reset marks before its first real
row, so tile k sees k sites without a first-column mark ahead of the run. The
column counter resets to 64, so those sites take columns 65 and up and never
meet the first real row's columns.

The tile reflects at walls when it writes the second-row delay. The
north-moving slots of a wall site ``(x, r)`` are overwritten with the opposite
populations of the fluid sites that they face in the arriving row: N with
``g_S(x, r+1)``, NE with ``g_SW(x+1, r+1)`` and NW with ``g_SE(x-1, r+1)``. This is
why the write of column ``x`` waits for the next valid site. The centre then
pulls those slots as usual, and no extra storage is needed.

Marks are never stored in the macros. A site read from a row marked flush is
treated as halo, both when it is emitted and when it is copied into the
second-row delay, so macro contents from before a reset, from a wider earlier
strip or from power-up are never used. Window positions beyond the centre's
first or last column, and the rows beyond its first or last row, read as halo.

Pipeline
~~~~~~~~

=======  ======  ===========================================================
Stage    Cycle   Work
=======  ======  ===========================================================
0        1, 2    West input register, read address issued, then read data
                 registered on arrival while the site waits one cycle
1        3       3x3 window, whose east column is the read-data register
2        4       Pull, bounce-back, inlet and halo rules
3        5       dr, jx and jy with saturation
4        6       The four squares and the 1.5 j squared term
5        7       The 4.5 u squared terms and the nine brackets
6        8       Weight products, equilibrium saturation, p - geq
7        9       omega times (p - geq), round, subtract, saturate
8        10      East output register
=======  ======  ===========================================================

The cycle column counts from the cycle in which a site is on ``site_in``. The
read address must come from a register loaded with the site, so its data is in
a register two cycles after the input register. The collision arithmetic takes
five stages at 943 ps on the SS corner, so ``TILE_LATENCY`` is 10.

``TILE_LATENCY`` in ``rtl/lbm_pkg.sv`` is the number of cycles from a valid site
on ``site_in`` to the site that it releases on ``site_out``. Stages 2 onward
advance every cycle and carry a valid bit. Their registers are clock-gated by
that valid bit. The pass-through bus register is neither gated nor reset, so
the top's ``result_bus_out`` is its ``result_bus_in`` of N cycles before in
every cycle, during ``core_rst_n`` too.

The tile receives its configuration from the top's run copy and registers it on
arrival. The configuration is stable from a run's start to the end of its
flush, so these registers are never captured while they change.

Flow control
------------

The cascade has no stall signal. The feeder holds 128 writer credits. Each site
that it issues pushes out of the last tile the site issued N(W+1) positions
earlier, and the feeder spends a credit only when that pushed-out site is one
that the writer will keep (not in a flush row, and with column from N to
W-N-1). The writer returns a credit each time it reads an entry out. A credit
spent and one returned in the same cycle leave the count unchanged. So the only
kept sites in flight are those in the pipeline stages (about ``N TILE_LATENCY``
cycles' worth), and the writer can never overflow whatever the sink does.
Under back-pressure, or when the input stream runs dry, the feeder leaves a gap
and every tile carries it as an invalid cycle.

The feeder follows the pushed-out site with a second set of column, row and
strip counters that start N(W+1) issues after the run's first issue. Until then
the pushed-out sites belong to the previous run's flush rows, or to the flush
state after reset, and are not kept.

Output writer
-------------

The writer drops flush sites and the halo columns. It counts columns from the
first-column mark and keeps columns N to W-N-1, so a row closes at its
(W-2N)th kept site. Kept sites are stored one per 192-bit entry across its
three macros (146 site bits and a row-end bit), read out at one site per cycle
and packed into 256-bit beats. Every output row starts on a new beat, and TKEEP
marks the valid bytes of its last beat: a row of K sites has
``ceil(146 K / 8) - 32 (ceil(146 K / 256) - 1)`` valid bytes in its last beat,
28 for K = 112.

Configuration and run control
-----------------------------

The fabric side holds the registers of :doc:`interface`. The core starts a run
only from idle, when the synchronized CONTROL.ENABLE is high and has been seen
low since the last start or reset. It copies the registers at that start and
keeps the copy only if ENABLE is still high three core cycles later, longer
than the synchronizer's latency, so a copy taken while a fabric reset clears
the registers is discarded. A fabric reset clears ENABLE at the third
``fabric_clk`` edge that samples ``fabric_rst_n`` low, after an idle core has
copied, so it can withdraw only a start that waits for the drain of an earlier
run. The core then checks its copy (W from 2N+1 to 128, H and the strip
count not zero) and sets the sticky error bit instead of starting where the copy
is out of range. Every start decision (started, withdrawn or refused) is
acknowledged to the fabric side.

The AHB-Lite front end drives ``ahb_readyout``, ``ahb_resp`` and ``ahb_rdata``
from registers, so no path runs from a bus input to a bus output in one cycle.
Such a path would have to fit in the 10% of the cycle that the two 45% port
budgets leave, beside the pins. Every transfer therefore takes one wait state,
at whose end a write's data is checked and written and a read's register is
sampled. A refused transfer then gives the two-cycle ERROR response.
:doc:`interface` gives the cycles and every case where requests meet.

A word write to a read-only register (STATUS, DEPTH or PROGRESS) is not
refused. It gets OKAY and changes nothing, because AHB-Lite masters commonly
take ERROR as a bus fault, and a driver that writes a block of registers back
from a copy writes the read-only ones too. Release 1.4 refused these writes.
DEPTH[7:4] reads REVISION, which is 1 in release 1.5 and 0 before it, so
software can tell the releases apart.

A run ends after its strips, or at the next strip boundary once ENABLE has been
seen low during the run (even if it is high again by then), or once the feeder
has found a misplaced TLAST. The decision to stop is taken before the
feeder accepts the first beat of a strip. ENABLE cleared at a ``fabric_clk``
edge (the decision edge of the write, or the third edge that samples
``fabric_rst_n`` low) stops the run before every strip whose first beat would
be accepted more than four ``core_clk`` cycles later. Once a strip's first beat
is accepted, the whole strip is processed. After a decision to stop,
``s_axis_tready`` stays low until the next run. The feeder then issues the N+1
flush rows. The core stays busy until the last flush site has left the last
tile (``N TILE_LATENCY`` cycles after it was issued), every credit has
returned, and the writer's last beat has been accepted.

Run progress
~~~~~~~~~~~~

The core counts the strips that a run has written and notes whether the run
ended after its last strip, for PROGRESS and STATUS.DONE.
The writer counts the rows accepted on the write stream within a strip, against
the run control's H-1, and pulses once when it accepts the last beat of the
strip's last row. The run control counts these pulses. It clears the count and DONE
when it takes a start, and sets DONE in the cycle after the drain has ended if
the count equals its copy of STRIPS and FRAME_ERROR is clear.

BUSY, DONE and the count cross to ``fabric_clk`` as one word by a toggle
handshake. The fabric side toggles its request whenever its synchronized
acknowledge equals the request, so a new request leaves at the edge where the
last word is taken. The run control loads its held word when its synchronized
request differs from its acknowledge, and the acknowledge then follows the
request. The fabric side copies the held word at the edge where its
synchronized acknowledge changes. The held word is stable from each load until
it has been copied, so the copy takes one consistent word. One loop takes 3 to
6 ``fabric_clk`` cycles.

The word's BUSY is the core's BUSY or the cycle after the drain has ended, in
which DONE is set. At a normal end, the first word with BUSY 0 therefore
carries DONE 1.

The held word, the acknowledge and the request synchronizer take no core reset,
so a core reset cannot change the word while the fabric side may sample it. The
core reset clears DONE and the count in the run control, and the next word
carries the zeros. On the fabric side, the request and the flags that show or
hide the copy take the synchronized fabric reset. After a write that sets
ENABLE, the fabric side hides its copy until a word requested after its start
flag has fallen has arrived. The flag falls once the fabric side has seen the
start acknowledged, so that word was loaded after the core took the start.

Offset 0x28 is decoded with the other registers in the address phase, and the
result is held with the rest of the sampled address phase. A read of PROGRESS
therefore takes the usual wait state and OKAY, and ``ahb_rdata`` takes the
shown count from the read multiplexer at the decision edge. A word write to
0x28 is accepted and ignored, as one to STATUS or DEPTH is.

Resets
------

``core_rst_n`` is an asynchronous input, taken through a two-flop synchronizer
and then used synchronously, because ASAP7's scan flops have no asynchronous
reset. The tile's ``core_rst_n`` is that synchronized reset, registered again
inside the tile.

``fabric_rst_n`` is the AHB-Lite bus's HRESETn, which the bus releases
synchronously to ``fabric_clk``. The AHB-Lite front end uses it directly as a
synchronous reset, so it is out of reset at the first ``fabric_clk`` edge after
release, and the port is timed as a ``fabric_clk`` input with the AHB-Lite
budget. The configuration registers, the start flag and the status
synchronizers behind the front end take it through a two-flop synchronizer and
leave reset two edges later. A transfer that arrives before then is held with
wait states until they are out of reset, so no transfer is accepted and lost
while that logic is in reset.

=================  ===================  ================================================
Reset              Minimum length       Effect of this reset alone
=================  ===================  ================================================
``core_rst_n``     16 ``core_clk``      Stops the engine, empties the pipelines, sets
                   cycles               every tile's row marks to flush, returns all
                                        credits and clears READY and the sticky error.
                                        It also clears DONE and the strip count, which
                                        reach the fabric side with the next word. The
                                        stream partners must be reset with it.
``fabric_rst_n``   16 ``fabric_clk``    Ends any AHB-Lite transfer, clears the registers
                   cycles               and ENABLE, so the core finishes its strip,
                                        flushes and stops. BUSY reads 1, and DONE and
                                        PROGRESS read 0, until the first run-progress
                                        word after release has arrived. The core keeps
                                        DONE and its count, so that word shows them.
=================  ===================  ================================================

The minimum lengths cover the two synchronizer stages, the tile's own reset
register and the three-cycle start check with margin. No port accepts a
transfer while the logic behind it is in reset. ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tkeep`` and ``m_axis_tlast`` go low at the third
``core_clk`` edge that samples ``core_rst_n`` low (:doc:`interface`, Top
ports). ``ahb_readyout`` reads 1
from the first ``fabric_clk`` edge with ``fabric_rst_n`` low until release, and
a transfer sampled at the first edge after release gets a second wait state.

The minimum fabric reset also lets a run-progress handshake that the reset cut
end before the first request after release. The core-side flops of the
handshake take no reset. They start unknown at power-up and become known with
the first request after the fabric reset, so ``core_clk`` must run while
``fabric_rst_n`` is asserted.

Note that the bus may assert ``fabric_rst_n`` asynchronously. The front end's
registers sample it like any bus input, so an assertion within their setup
window can leave them metastable for that one cycle, and they take their reset
state at the next edge at the latest. The bus is itself in reset then.
The registers behind the front end see the assertion through their
synchronizer.

Clocks and test
---------------

==============  ============  ======================================  ===========
Clock           Port          Functional                              Scan shift
==============  ============  ======================================  ===========
``core_clk``    core_clk      943 ps                                  10 ns
``fabric_clk``  fabric_clk    2.5 ns, asynchronous to core_clk        10 ns
==============  ============  ======================================  ===========

The modes are ``func`` and ``shift``. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both.

Each level's constraints limit the transition on clock paths to 94 ps (10% of
the core period) in both modes, and the trees are built to meet it at SS.
``make signoff`` reads the slew at every pin of every clock tree at each corner
and mode and fails where one is over.

Clock gating uses the kit's ICG cells behind the ``clock_gate`` wrapper, with
the test enable on ``scan_en``, so every gated branch runs during shift. Every
flop is a scan flop, and every chain shifts on the rising edge while
``scan_en`` is high. In shift mode both clock ports carry the same 10 ns shift
clock. ``scan_en`` gets a buffer tree.

Each tile has 8 chains, from ``scan_in[k]`` to ``scan_out[k]``, each ending in
a lockup latch on the tile's ``core_clk``. The top has 8 chains. Top chain k
enters at ``scan_in[k]``, runs through a segment of the top's own flops, then
through chain k of tiles 0 to N-1 in cascade order, and leaves at
``scan_out[k]`` from the lockup latch of the last tile.

``scan_in`` and ``scan_out`` are budgeted on ``core_clk``, so every top segment
starts and ends on a ``core_clk`` flop. A fabric flop at the head of a chain
would turn the scan input into a crossing under the one-period bound. The
segment starts on the core flop nearest its ``scan_in`` port and ends on the
core flop nearest tile 0's ``scan_in[k]`` pin, so both budgeted paths stay
short and the long wires run from flop to flop. Neither end is a synchronizer
stage, and a synchronizer's second stage always follows its first.

The ``fabric_clk`` flops form one run inside one segment, between two runs of
core flops, with a lockup latch at each change of clock:

==========================  ==============  ======================================
Latch                       Clock           Placed between
==========================  ==============  ======================================
``scan_lockup_core_<k>``    ``core_clk``    the last core flop of the first run
                                            and the first fabric flop
``scan_lockup_fabric_<k>``  ``fabric_clk``  the last fabric flop and the first
                                            core flop of the second run
==========================  ==============  ======================================

Each latch is transparent while the clock of the flop that launches into it is
low. It passes the bit half a cycle after the launching edge, so the flop on
the other clock tree cannot take it in the same edge, and it adds no shift
cycle. The layout flow gives the fabric run to the chain whose strip of core
flops lies nearest the fabric flops, so k can change with the floorplan.
``make scan-shift-top`` fails if a top chain starts or ends on a flop that is
not on ``core_clk``, or changes clock without a lockup latch on the launching
clock. The chain lengths of the final layout are in ``runs/``.

Floorplan
---------

The tile's edges are fixed by the row. Stream and bus enter on the west and
leave on the east at identical offsets. Row-buffer ports face north, and
configuration, clock and scan enter on the south. Inside the tile the stream
pins take the lower part of the west and east edges and the bus pins the upper
part. The 265 bus flops sit in a band across the middle of the tile, the
row-buffer interface flops along the north edge, and the site stream flops
along the west and east edges.

The tile is square at 58% utilization. Its size is fixed by its synthesis:
69.66 um a side at N = 8 (``runs/``).

The row-buffer macros (8.36 x 33.6 um) stand upright (R0 or MY) in one row
along the top's north edge, so that their pin edge is vertical and every pin
is entered along M4. Each tile's three macros stand directly above it, with
their pin edges above their pins on the tile's north edge. The writer's three
stand in the east half of tile 7's span, mirrored so that their pin edges face
the writer, with tile 7's own three in the west half, and the writer's logic
stands east of them over a widened east margin. The feeder takes the west
margin and the band above tiles 0 and 1, and the configuration block and the
macros' clock buffers take the middle pockets. A strip along the south edge
only a few rows tall carries the pins, the clock trunk and the wires to the
tiles' south edges. Channels between tiles are about 2 um and lie within the
tiles' halos, so the tile-to-tile wires are straight and a few microns long.

The band that the macros make leaves more free area beside them than the top's
cells need at 52%, so the top's utilization and the outline that 52% would
give (54,300 um2) are out of reach with this floorplan. ``doc/floorplan.rst``
derives the outline and the bound.

Clock
~~~~~

The core clock enters at the middle of the south edge and runs in a balanced
trunk along the south strip to each tile's clock pin, which is at the same
place in every tile. The macros' clock is scheduled about 50 ps ahead of the
tile registers, so that their 50 ps hold is met without a buffer on every pin.
Skew is held to 100 ps over every register and macro clock pin of the core
domain.

Power
~~~~~

The tile uses M1 to M6, with its own rails, M5 and M6 straps and power pins on
M6. The top routes signals up to M7 and carries its supply mesh on M8 and M9,
joined to the tiles' M6 straps and to macro grids over the macros. The top is
fed at bump sites on M9 at a pitch of at most 40 um for each rail, and the
mesh is sized from the measured workload power. The static IR limit of 2% is
split into 0.4% for the tile and 1.6% for the top, because their drops add.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a later logic change can be
made on cells that are already placed. The floorplan stage creates each
cluster as fixed instances named ``spare_<n>_<role>`` on two abutting rows,
with the gates and ties in the lower row and the clock gate and its flops in
the upper one. Every cell is from the kit's LVT library.

===========  ==================================  ==========================================
Cells        Masters                             Connection
===========  ==================================  ==========================================
12 gates     2 INVx1, 2 BUFx2, 2 NAND2xp33,      every input on the cluster's low tie,
             2 NOR2xp33, AOI21xp33, OAI21xp33,   output open
             XOR2xp5, AO22x1
2 ties       TIEHIx1, TIELOx1                    load only their own cluster's spare pins
Clock gate   ICGx1                               CLK on the domain's ungated clock, ENA on
                                                 the high tie, SE on ``scan_en``, GCLK to
                                                 the cluster's two flops alone
2 flops      SDFHx1                              D on the low tie, clocked by the cluster's
                                                 clock gate, stitched into a scan chain
===========  ==================================  ==========================================

Each level places its clusters as :doc:`floorplan` describes, where the
spare cells' share and reach are also given. ``doc/spare_map.rst`` lists the
place and clock of every cluster.

Budgets
-------

=========================  ==========================================================
Item                       Budget
=========================  ==========================================================
Cells                      tile 27,000, top's own logic 17,000, 233,000 at N = 8
Cascade depth N            8 planned, 6 to 8 accepted
Throughput                 N(128-2N)/128 site-updates per cycle, 7 at N = 8
Tile-to-tile path          upstream 45%, channel and skew 10%, downstream 45%
Kept sites in flight       at most about 100 of the writer's 128 entries
Static IR drop             tile 0.4%, top 1.6%, 2% in all, 1.5 mW for each macro
Vt mix                     SLVT at most 28% of cells
Layers                     tile M1 to M6, top M1 to M7, supply M8 and M9
=========================  ==========================================================

Port budgets at the top count from the mean clock arrival at the registers: 377
ps for the streams, 472 ps for the bus and 1.125 ns for AHB-Lite and
``fabric_rst_n``, with a BUFx4 driver and a 10 fF load. At the tile level the
site stream ports carry an input and output delay of 55% of the cycle, and the
bus ports 60%, because the bus also crosses the feeder's and the writer's
margins at the ends of the row. Both have a minimum input delay that allows for
the skew between neighbours.

1.2 GHz grade
-------------

Release 1.6 adds a second grade of the engine, closed at 833 ps (1.2 GHz) at
the same slow corner (SS, 0.63 V, 100 C), with hold at FF and the same 30 ps
and 8 ps of uncertainty. It carries release 1.5's function, built again from
release 1.5's RTL, and keeps release 1.5's outlines, pins, macro places and
tile places at both levels, so a chip can take either grade in the same slot.
The engine then updates 8.4 billion sites a second, against 7.4 billion at
1.06 GHz. The grade's constraints are ``constraints/collide_tile_fast_*.sdc``
and ``constraints/abacus_lbm_fast_*.sdc``.

========================================  ==========  ==========  ========================================
Item                                      1.06 GHz    1.2 GHz     Derivation
========================================  ==========  ==========  ========================================
Core period                               943 ps      833 ps
Lattice stream ports (top)                377 ps      333 ps      40% of the period
Pass-through bus ports (top)              472 ps      417 ps      50% of the period
AHB-Lite ports and ``fabric_rst_n``       1,125 ps    1,125 ps    fabric clock unchanged at 400 MHz
Shift mode                                10 ns       10 ns       ports 4 ns, 100 MHz tester clock
Core and fabric crossings                 943 ps      833 ps      one core period
``core_rst_n`` to its synchronizer        472 ps      417 ps      half a period
Clock-path transition                     94 ps       83 ps       10% of the period
Tile site stream, bus, configuration      55, 60,     the same    shares of the period
and scan ports                            50, 20%     shares
Row-buffer read data into the tile        210 ps      210 ps      macro access does not scale with the
                                                                  clock, so 593 ps remain in the tile
Static IR drop                            0.4%, 1.6%  0.4%, 1.6%  1.70 mW for each macro at 1.2 GHz
Energy per site-update                    42.85 pJ    45.0 pJ     release 1.5's power over 6.997 sites a
                                          measured    at most     cycle at 1.06 GHz, plus 5% for leakage
SLVT share of the engine's cells          28%         28%
========================================  ==========  ==========  ========================================

The tile's data path is 943 - 30 - 24.6 = 888 ps in release 1.5, and must come
to 803 ps, 85 ps (9.6%) shorter. The faster threshold on the collision's cones
is the main lever, because SLVT cells are about 15% faster than LVT at SS, and
synthesis chooses them under the tile's leakage price. A register path loses
the whole 110 ps, while a port path loses only 110 ps less the shrink of its
outside budget (66 ps for the top's streams, 55 ps for its bus).

The port-skew bound of the sign-off command is the larger of 5% of the period
and 30 ps, 41.65 ps at 833 ps. The grade's clock stage aims the read stream's
registers at 22 ps ahead of the mean, within 30 ps.

The top's bench runs the core clock at 830 ps, 3 ps faster than the signed-off
period. At 833 ps three core cycles come within 1 ps of one fabric cycle
(2,500 ps), and the bench's search for a fabric phase would wait up to 833
fabric cycles a call. The tile's bench runs at 833 ps.

Six-tile derivative
-------------------

Release 1.7 adds a smaller engine, ``abacus_lbm`` at a cascade depth of 6, the
smallest that this specification accepts. It carries release 1.5's function,
clocks, modes, budgets and ports at 943 ps, and places six of release 1.5's
tiles, unchanged, under 21 row-buffer macros. The cell keeps the name
``abacus_lbm``, so a chip takes one variant or the other, never both.

Its sources are the locked RTL with release 1.5's patches and
``eco/n6/rtl.patch``, which changes only the default of ``CASCADE_DEPTH`` from 8
to 6. The tile has no parameter that depends on N, so its netlist, layout and
views are release 1.5's, compared by checksum. The row-buffer band and the
writer scale with N, and the feeder, configuration and run control do not.

=================================  ==============  ======================  ==========================================
Item                               Release 1.5     Six-tile derivative     Derivation
=================================  ==============  ======================  ==========================================
Cascade depth N                    8               6                       ``CASCADE_DEPTH``
``DEPTH`` register                 0x18            0x16                    REVISION 1 in bits 7 to 4, N in 3 to 0
Columns kept a tile                112 of 128      116 of 128              128 - 2N
Site-updates a cycle               7.0 (6.997)     5.4375 (5.438)          N(128 - 2N)/128, measured in brackets
Site-updates a second              7.4 billion     5.8 billion             at 1.06 GHz
Result-bus latency                 8 cycles        6 cycles                one register a tile, at most 11
Row-buffer macros                  27              21                      three a tile, three for the writer
Outline                            607.392 x       463.968 x               17.280 + N x 69.66 + (N - 1) x 2.052
                                   110.430 um      110.430 um              + 18.468 um wide
Die area goal                      54,300 um2      42,400 um2              tiles, macros with halos and the top's
                                                                           2,808 um2 of cells over 0.52
Energy per site-update             42.85 pJ        at most 45.0 pJ         release 1.5's bound
=================================  ==============  ======================  ==========================================

The throughput bound is 98% of N(128 - 2N)/128, 5.33 site-updates a cycle at
N = 6. The timing, clock, power, scan, spare and layer budgets are release
1.5's (``signoff/abacus_lbm_n6.limits.toml``). The six tiles' clock pins must
agree within 5 ps at SS and at FF, since the tile's port budgets leave no more
than that to the skew between neighbours.
