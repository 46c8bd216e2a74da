=================================================================
MSM grid convolution engine: interface specification
=================================================================

The engine computes the long-range grid potential of one
multilevel-summation level. The host writes the grid size, the
number of terms and the coefficients over AXI4-Lite, streams the
charge grid in, writes START, and receives the potential grid on the
output stream. This document fixes everything that can be seen at the
ports of ``msm_engine``, to the bit and to the cycle where it matters,
and is the reference for the testbench and the reference model.

1 Ports
=======

The engine's ports are listed in the following table. Every port is
sampled or driven on the rising edge of its clock.

=====================  =====  =====  ==========  ===========================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ===========================================
clk                    in     1      \-          core clock, 1.5 GHz
rst_n                  in     1      clk         core reset, synchronous, active low
axil_clk               in     1      \-          register clock, clk divided by two outside
axil_rst_n             in     1      axil_clk    register reset, synchronous, active low
s_axil_awaddr          in     12     axil_clk    write address
s_axil_awvalid         in     1      axil_clk
s_axil_awready         out    1      axil_clk
s_axil_wdata           in     32     axil_clk    write data
s_axil_wstrb           in     4      axil_clk    byte strobes
s_axil_wvalid          in     1      axil_clk
s_axil_wready          out    1      axil_clk
s_axil_bresp           out    2      axil_clk    OKAY (0) or SLVERR (2)
s_axil_bvalid          out    1      axil_clk
s_axil_bready          in     1      axil_clk
s_axil_araddr          in     12     axil_clk    read address
s_axil_arvalid         in     1      axil_clk
s_axil_arready         out    1      axil_clk
s_axil_rdata           out    32     axil_clk    read data
s_axil_rresp           out    2      axil_clk    OKAY (0) or SLVERR (2)
s_axil_rvalid          out    1      axil_clk
s_axil_rready          in     1      axil_clk
irq                    out    1      axil_clk    interrupt, level, active high
s_axis_tdata           in     192    clk         charge, eight 24-bit values
s_axis_tvalid          in     1      clk
s_axis_tready          out    1      clk
s_axis_tlast           in     1      clk         last beat of a charge grid
m_axis_tdata           out    192    clk         potential, eight 24-bit values
m_axis_tvalid          out    1      clk
m_axis_tready          in     1      clk
m_axis_tlast           out    1      clk         last beat of a potential grid
scan_en                in     1      both        scan shift enable, 0 in functional mode
scan_in                in     36     both        scan chain inputs
scan_out               out    36     both        scan chain outputs
=====================  =====  =====  ==========  ===========================================

Both clocks come from one source. The rising edge of axil_clk
coincides with every second rising edge of clk. scan_en is held at 0 in functional mode. The scan chains are inserted
by the implementation flow, so in RTL the scan outputs are 0.

2 Grid, values and arithmetic
=============================

2.1 Grid
--------

A level is a periodic grid of nx x ny x nz points. Each size is
programmable from 3 to 24. Points are addressed (x, y, z) with
0 <= x < nx, 0 <= y < ny and 0 <= z < nz.

2.2 Values
----------

Charges and potentials are 24-bit two's complement values. A stream
word of 192 bits holds eight values, value k (0 to 7) in bits
24k+23 to 24k. Coefficients are 12-bit two's complement with 11
fraction bits. Term weights are 16-bit two's complement with 11
fraction bits.

2.3 One pass
------------

A pass along an axis of size n maps a line of values v[0..n-1] to
u[0..n-1]:

.. code-block:: text

   s    = sum over k = -5..5 of  c[|k|] * v[(i + k) mod n]     (exact)
   u[i] = sat24((s + 1024) >> 11)

The modulo is the mathematical one, so at n = 3 and n = 4 an index
can wrap more than once. The shift is arithmetic (towards minus
infinity). sat24 limits to the range -8,388,608 to 8,388,607.

2.4 One term and one level
--------------------------

Term t (0 to T-1) has coefficient sets cx, cy and cz, one for each
axis, and weight w. It computes, over the whole grid:

.. code-block:: text

   a = x pass of the charge with cx      (every line along x)
   b = y pass of a with cy               (every line along y)
   c = z pass of b with cz               (every line along z)
   d = sat24((c * w + 1024) >> 11)

The potential after term 0 is d. Each later term adds its d with
saturation: p = sat24(p + d). The level's result is p after term T-1.
Every intermediate value is a saturated 24-bit value as written
above, so the result is fully defined by the inputs.

3 Registers
===========

The registers are 32 bits wide, at byte addresses on axil_clk. The
address bits [1:0] are ignored. The register map is given in the
following table.

===========  ===============  ======  ===========  ==========================================
Address      Name             Access  Reset        Content
===========  ===============  ======  ===========  ==========================================
0x000        CTRL             W       0            bit 0 START (write 1), reads 0
0x004        STATUS           R/W1C   see below    status bits and sticky events
0x008        IRQ_ENABLE       RW      0            bit 0 enables DONE onto irq
0x00C        ID               R       0x4D534D01   identification
0x010        GRID             RW      0x00181818   nx [4:0], ny [12:8], nz [20:16]
0x014        TERMS            RW      1            T [2:0], 1 to 4
0x020 + 4t   WEIGHT t         RW      0x0800       w [15:0] of term t (t = 0 to 3)
0x100 + ...  COEF t a k       RW      0            c[k] [11:0] of term t, axis a
===========  ===============  ======  ===========  ==========================================

The coefficient of term t (0 to 3), axis a (0 = x, 1 = y, 2 = z) and
tap k (0 to 5) is at address 0x100 + 0x60 t + 0x20 a + 4 k. Addresses
with k = 6 or 7 in that range are unmapped. Unused bits of every
register read 0. Signed fields read back as written, without sign
extension.

The bits of STATUS are listed below. Live bits follow the state of the
clk domain and are read as they stand at the edge that accepts the
read. Sticky bits are set by events and cleared by writing 1 to them.
A sticky bit is set at the first axil_clk edge at least two clk cycles
after its event: the transfer of the last potential beat (DONE), the
decision of the START (START_ERR), or the transfer of the beat whose
tlast disagrees (TLAST_ERR). An accepted START therefore shows BUSY to
a read accepted at the second axil_clk edge after its write takes
effect, and a refused one shows START_ERR from the third.

=====  ============  ======  ===========================================================
Bit    Name          Kind    Meaning
=====  ============  ======  ===========================================================
0      BUSY          live    a level is being computed (START accepted, unload not begun)
1      UNLOAD        live    the potential grid is being streamed out
2      CHARGE_VALID  live    a complete charge grid is held
3      LOADING       live    a charge load has begun and is not complete
4      READY         live    the clk domain is out of reset and every slice is ready
8      DONE          sticky  the last potential beat of a level was transferred
9      START_ERR     sticky  a START was refused (section 5.2)
10     TLAST_ERR     sticky  s_axis_tlast disagreed with the beat count (section 4.1)
=====  ============  ======  ===========================================================

irq is DONE AND IRQ_ENABLE bit 0, registered on axil_clk, so it
follows them one axil_clk cycle later.

3.1 Register writes
-------------------

Byte strobes are honoured. A field takes the bytes whose strobe is
set and keeps the others. CTRL.START is taken only with wstrb[0], and
the sticky bits of STATUS only with wstrb[1].

GRID and TERMS hold only legal values. Bits that no field uses are
dropped before the check, so 0x00E3E3E3 is a legal 3 x 3 x 3. A
write to GRID whose resulting
nx, ny or nz lies outside 3 to 24, or a write to TERMS whose resulting
T lies outside 1 to 4, is ignored as a whole and answered SLVERR.
Writes to STATUS bits other than the sticky ones and to ID are ignored
and answered OKAY.

Configuration registers (GRID, TERMS, WEIGHT, COEF) may be written at
any time. GRID is used when a charge load begins (section 4.1), and
TERMS, WEIGHT and COEF when START is accepted (section 5.1), so writes
during a load or a run change nothing in progress.

3.2 Transactions
----------------

Every output of the slave comes from a register, so no ready depends
on a valid in the same cycle. awready and wready are high while the
slave holds no address or data of its own channel and no write
response waits. The address and the data may arrive in either order or
together. The write takes effect at the first edge after both have been
taken, and its response is valid from that edge until bready. arready
is high while no read data waits. A read is taken when arvalid and
arready are high, and rdata and rresp are valid from the next cycle
until rready.

An address that no register uses is answered SLVERR. Its write has no
effect and its read returns 0.

A reset of the axil_clk domain drops a write response or read data
that waits, and an address or data that waits for its other half. No
response to such a request follows, and the master must withdraw the
other half of such a write, since after the release it would be joined
to the next write.

A write is accepted at the edge where it takes effect, and a read at
the edge where arvalid and arready are high. A read and a write
accepted at the same edge are independent. When both name the same
register, the read returns the value before the write. When a write of 1 to a sticky bit and the event that sets it
fall in the same cycle, the bit is set.

4 Streams
=========

4.1 Charge in
-------------

A charge grid is a sequence of nz x ny x ceil(nx/8) beats in z-major
order: z slowest, then y, then the x-word w fastest. The beat for
(z, y, w) carries x = 8w + k as value k. Values with x >= nx are
ignored and read as zero.

A load begins with the first beat accepted while no load is in
progress. At that beat the sizes of GRID are latched as the load's
sizes, LOADING rises and CHARGE_VALID falls. A GRID write or an
axil_rst_n that takes effect at the edge of the first beat applies to
that load. The load ends with its
last beat: LOADING falls and CHARGE_VALID rises. The next accepted
beat begins a new load. s_axis_tlast is expected on the last beat and
only there. When it disagrees, TLAST_ERR is set and the beat counts as
usual.

s_axis_tready is high when READY is set and BUSY is clear, and low
otherwise, also during rst_n (section 6). It is also low for the one clk
cycle in which a START that meets its conditions is decided (section
5.2). A charge load may
therefore overlap the unload of the previous level's potential.

Every port of the stream meets a register at the pins. s_axis_tready is
driven from a register, and s_axis_tdata, s_axis_tvalid and
s_axis_tlast are registered before any logic, so a beat transferred at
an edge reaches the load one clk cycle later. LOADING and CHARGE_VALID
follow the beat by that cycle, and TLAST_ERR is set as section 3 gives.

4.2 Potential out
-----------------

A potential grid is a sequence of nx x ny x ceil(nz/8) beats in
x-major order: x slowest, then y, then the z-word wz fastest. The beat
for (x, y, wz) carries z = 8wz + k as value k, and 0 for z >= nz.
m_axis_tlast is set on the last beat. The stream follows the AXI4-Stream
rules: once m_axis_tvalid is high, data and tlast hold until the
transfer. With m_axis_tready held high the grid streams at one beat a
cycle after the first. m_axis_tvalid is low during rst_n (section 6).

m_axis_tdata, m_axis_tvalid and m_axis_tlast are driven from registers
at the pins, and m_axis_tready reaches only those registers and a
one-word skid register beside them. The engine may therefore present a
new beat in every cycle in which the previous one is transferred, and
holds at most one more word while m_axis_tready is low.

5 Operation
===========

5.1 A level
-----------

A level runs as follows:

1. The host writes GRID, TERMS, WEIGHT and COEF.
2. The host streams a charge grid, and CHARGE_VALID rises.
3. The host writes START. When accepted, the sizes of the load, TERMS,
   the weights and the coefficients of terms 0 to T-1 are latched, and
   BUSY rises.
4. The engine computes T terms. BUSY falls and UNLOAD rises as the
   stream-out unit begins to read the potential, and the charge port
   opens again. A charge beat that waits for it is taken at most 16 clk
   edges before the edge at which m_axis_tvalid first rises.
5. UNLOAD falls at the edge after the last potential beat, DONE is
   set and, if enabled, irq rises.

The charge grid stays valid after a level, so START may be written
again with new coefficients and no new load. Its sizes are still those
of the load.

At size 24 x 24 x 24 the time from the START write's acceptance to the
first potential beat is at most 3,200 clk cycles a term. The bound
holds at every size. With four
terms, a charge grid already held and m_axis_tready high, the first
potential beat is transferred exactly 12,097 clk cycles after the clk
edge at which the START write takes effect (section 3.2), and the grid's
1,728 beats follow in 1,728 cycles.

5.2 Refused requests
--------------------

START is accepted only when READY and CHARGE_VALID are set and BUSY and
UNLOAD are clear. Otherwise it has no effect, and START_ERR is set.
While rst_n is low, a START has no effect and sets nothing. Between the
release of rst_n and READY, a START never begins a level, and whether
it sets START_ERR is not specified.

START is decided in the clk domain at the second clk edge after the
edge at which its write takes effect (section 3.2). A START that meets
the conditions holds s_axis_tready low for one clk cycle from that edge
and is then accepted. A charge beat accepted at that edge begins a new
load, so CHARGE_VALID falls and the START is refused with START_ERR.
s_axis_tready then rises again in the next cycle. A beat accepted at an
earlier edge refuses the START as any other reason does. A START
refused for any other reason leaves s_axis_tready as it is. A START
decided at the edge of a load's last beat or at the next edge is
refused, because CHARGE_VALID follows the beat by one cycle.

5.3 Requests that meet
----------------------

The outcomes where requests meet on one resource are listed in the
following table.

================================================  ===============================================
Case                                              Outcome
================================================  ===============================================
read and write of one register in one cycle       the read returns the value before the write
W1C and setting event in one cycle                the bit is set
configuration write during a load or a run        takes effect for the next load or START
START during a run or an unload                   refused, START_ERR
START before a complete charge grid               refused, START_ERR
START in the clk cycle of a load's first beat     the beat is taken and START refused, START_ERR
charge beat during a run                          not accepted (s_axis_tready low)
charge beat during an unload                      accepted; the load proceeds normally
GRID write at the edge of a load's first beat     used by that load
GRID write after a load's first beat              used by the next load only
write or read of an unmapped address              SLVERR; no effect; reads 0
================================================  ===============================================

6 Resets
========

Both resets are synchronous and active low. Each clears its own
domain only. The minimum lengths are given below.

==========  ====================  ==============================================
Reset       Minimum length        Clears
==========  ====================  ==============================================
rst_n       16 clk cycles         the run, the load, the unload, the latched
                                  configuration, every slice's control state
axil_rst_n  4 axil_clk cycles     every register, the sticky bits, irq and the
                                  AXI4-Lite handshake state
==========  ====================  ==============================================

The grid buffers are not cleared by either reset. No port accepts a
transfer while the logic behind it is in reset. From the first clk
edge that samples rst_n low, s_axis_tready stays low until READY
rises, and m_axis_tvalid stays low until the next unload. A beat
transferred at that first edge belongs to the abandoned load or
unload. From the first axil_clk edge that samples axil_rst_n low,
awready, wready, arready, bvalid and rvalid are low until the first
edge that samples it high. A request taken at the first edge belongs
to the reset and is dropped.

6.1 rst_n alone
---------------

A run, a load or an unload in progress is abandoned. CHARGE_VALID and
LOADING fall, so a new charge grid is needed before START. READY rises
at most 16 clk cycles after rst_n is released, once every slice is out
of reset, and s_axis_tready waits for it. The register domain keeps its
registers and sticky bits, so a DONE from a completed level stays set
and irq is unchanged. The live STATUS bits read 0 from the cycle after
rst_n is sampled low. If rst_n is asserted within two clk cycles after
the last potential beat, DONE may or may not be set. The same holds
for START_ERR and TLAST_ERR, counted from the START's decision and
from the beat.

6.2 axil_rst_n alone
--------------------

Every register returns to its reset value, the sticky bits clear and
irq falls. The clk domain goes on: a load, run or unload in progress
completes with the configuration it latched. A level that completes
after axil_rst_n is released sets DONE as usual. One that completes
while axil_rst_n is low leaves DONE clear. For a level whose last beat
comes 1 to 4 clk cycles before the release, DONE may or may not be
set. The same holds for START_ERR and TLAST_ERR, counted from the
START's decision and from the beat. A START whose write took effect at
an edge before the first edge that samples axil_rst_n low takes
effect, with the configuration written before it.

6.3 Both together
-----------------

Both domains return to their reset state. After both are released, the
host waits for READY before the first charge beat, as after power-on.

7 Interrupt
===========

irq is a level. It is high while STATUS.DONE and IRQ_ENABLE bit 0 are
both set, and falls in the axil_clk cycle after DONE is cleared.
