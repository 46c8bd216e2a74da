=================================================================
MSM grid convolution engine: integration notes
=================================================================

``msm_engine`` is placed in the chip as a hard block of 680.832 x
356.940 um in ASAP7. It sits between the anterpolation engine, which
sends the charge grid on s_axis, and the interpolation engine, which
takes the potential grid from m_axis. Both streams are 192 bits wide,
run on clk at 1.5 GHz and cross the block edge without retiming, so
the neighbours' stream registers must be clocked close to the engine's
port registers. The host programs the engine over AXI4-Lite on
axil_clk, which is clk divided by two outside the block. Ports,
registers and stream behaviour are fixed in the interface
specification. This document gives what the chip needs around the
block: pins, clock insertion, port budgets, resets, scan, power,
layers and views.

The measured figures come from the layouts of release 1.3, which
commit e9c7125 built in its release run (run 020). Its slice is that
of release 1.2, and its top is release 1.2's top with the routed ECO
aimed 8 ps above met setup in place of 5 ps. Most figures were first
read on the layouts of commit 66fa7d0 (run 015), from which release
1.2 differs only in the slice's supply vias beside the WK1 SRAM pins
(runs 017 and 018). In run 020 the clock arrivals of section 2 and
the clock figures of flat timing read the same on the layouts of
commit e9c7125 to within 0.1 ps, and the slack figures that moved are
given with that run. The layouts that figures come from are listed
below, and the text names the run or commit wherever a figure does not
come from commit 66fa7d0.

=============  ==================================================================
Layout         Origin
=============  ==================================================================
e9c7125        commit e9c7125, run 020's layouts (release 1.3): the slice of
               release 1.2, the top routed again with the ECO aimed 8 ps above
               met setup
0c9893b        commit 0c9893b, run 018's layouts (release 1.2): those of commit
               66fa7d0 with the slice's supply vias beside the WK1 SRAM pins
               removed and the slice routed again
66fa7d0        commit 66fa7d0, run 015's layouts of both levels,
               with the SRAM clocks and the idle register groups gated
a951e79        commit a951e79, run 014's layout (release 1.1): the top of run 013
               with a new routed ECO, with the slice of run 011
6b3bb32        commit 6b3bb32, run 013's layout: the top placed and routed again
               after the m_axis_tlast port register was given a reset, with the
               slice of run 011
run 011        commit 1581d8e, both levels through the sign-off command
=============  ==================================================================

Both levels of commit 66fa7d0 were synthesized, placed and routed
anew. The sign-off command's size, structure, placement, routing,
power, slack, clocks, electrical, constrained and exceptions checks
passed on them at both levels in run 015, and flat timing passed in
every mode. The release run of commit d1d3940 (run 016) failed the
top's drc on 32 markers of rule M4.S.2 inside the slices, where signal
wires left the WK1 SRAMs' pins 36 nm from a supply via. The release
run of commit 0c9893b (run 018) gave SIGNOFF PASS on the slice with 28
checks, and the top passed 28 checks and a drc without a judged
marker, which failed only on the pending row that commit bbbda5d
removes. The cell shares, the scan shift through every chain, flat
timing and the four-state run passed in the same run.

1 Outline and pins
==================

The outline is a rectangle of 680.832 x 356.940 um (243,016 um2, under
the 245,000 um2 limit), as given by the DIEAREA of the routed DEF.
Slices 0 to 3 form the bottom row and slices 4 to 7 the top row, and
the spine between them runs the full width from y = 153.384 um to
203.424 um. The signal pins by interface are listed below, as read
from the PINS section of the routed DEF of commit 66fa7d0. Positions
are measured along the edge from the south-west corner.

======================  ==========================  =====  ===============  =====  ==========================
Interface               Ports                       Edge   Layers (pins)    Pins   Position (um)
======================  ==========================  =====  ===============  =====  ==========================
charge stream           s_axis_*                    west   M4 114, M6 81    195    y 174.156 to 195.856
potential stream        m_axis_*                    west   M4 124, M6 71    195    y 157.548 to 192.492
AXI4-Lite and irq       s_axil_*, irq               north  M5 58, M7 49     107    x 335.916 to 344.848
clocks                  clk                         south  M7               1      x 340.432
\                       axil_clk                    south  M7               1      x 341.456
resets                  rst_n                       west   M4               1      y 192.396
\                       axil_rst_n                  north  M5               1      x 343.404
scan                    scan_en, scan_in, scan_out  east   M4 44, M6 29     73     y 153.900 to 202.896
======================  ==========================  =====  ===============  =====  ==========================

With the two supply pins the block has 576 pins. The two streams share
the west edge of the spine from y = 157.5 to 195.9 um and interleave
between 174.2 and 192.5 um, with rst_n among them. The AXI4-Lite pins
stand above the middle channel of the top row, and the clock pins at
the centre of the south edge, midway between two M7 straps.

Against release 1.1 (commit a951e79) the outline is 0.594 um wider
(680.238 um, 242,804 um2) and the clock pins stand 0.320 um further
east (clk at x = 340.112 um), at the new centre of the south edge. The
spine, the supply pins (section 6) and the edge and pin count of every
interface are unchanged. The other signal pins moved along their
edges, and their layer counts changed. rst_n, for example, stood at
y = 184.332 um and the streams reached y = 192.6 um.

The clock pins are placed at fixed points. The other signal pins are
placed by the pin placer inside their edge regions in each build, so
their positions and layers move between layouts. The chip must take
the pin positions from the abstract LEF of the layout that it
integrates.

2 Clock insertion
=================

The neighbours balance their stream and register-port flops to the
clock arrival at the engine's port registers. The arrivals below were
measured on the top of commit e9c7125 (run 020) with sign-off's
extraction of that layout and the slices timed by their Liberty views.
They are propagated late arrivals of the rising edge without derates.
Each corner ran in a separate session of the router's timer, with the
constraints' driving cell (BUFx4_ASAP7_75t_L) on clk and axil_clk. The
corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
each cell at min / mean / max in ps. Both tables of this section are
generated by ``make engine-clock-arrivals`` from a sign-off run of the
top.

========================================  ======  =====================  =====================  =====================
Registers                                 Count   SS                     TT                     FF
========================================  ======  =====================  =====================  =====================
u_stream_in.port_*                        195     544.1 / 546.7 / 554.5  410.3 / 413.1 / 420.9  332.8 / 335.9 / 343.3
u_stream_out.port_*, skid_*, unload_done  389     544.2 / 550.0 / 568.8  409.0 / 414.4 / 428.6  330.5 / 336.0 / 347.6
stream registers that the ports reach     391     544.1 / 546.7 / 554.5  410.3 / 413.2 / 420.9  332.8 / 336.0 / 343.3
u_regs.* (all axil_clk registers)         1,029   525.0 / 538.1 / 576.1  381.4 / 391.3 / 420.3  297.0 / 305.3 / 328.3
u_regs registers that the ports reach     78      569.7 / 571.9 / 576.1  412.9 / 416.3 / 420.3  320.8 / 324.6 / 328.3
all clk registers of the top              11,883  529.9 / 548.5 / 569.7  401.4 / 413.1 / 428.9  324.2 / 335.2 / 348.9
slice clk pins (taps)                     8       223.1 / 229.7 / 237.1  183.4 / 189.3 / 195.8  160.6 / 166.0 / 172.0
========================================  ======  =====================  =====================  =====================

The rows "that the ports reach" were found by tracing from the ports
through combinational cells to the first register, with the resets
left out because each reaches every register of its domain. The
s_axis inputs reach 194 registers of u_stream_in and s_axis_tready
comes from one (port_ready). m_axis_tready reaches 196 registers of
u_stream_out and the m_axis outputs come from 194 of them. The
AXI4-Lite inputs reach 75 registers of u_regs and its outputs and irq
come from 42, which makes 78 registers in all. The 193 skid data and
tlast registers, which no port reaches directly, are clocked between
2.4 ps before and 22.0 ps after the mean of the stream registers on
the ports at SS. None of the registers that the ports reach is clocked
through a clock gate.

The port budgets of section 3 count from a register clock pin near the
mean arrival of the clock's registers, and sign-off's SDC procedures
take that mean midway between the early and late arrivals. The timer's
early analysis reads smaller pin capacitances, so it clocks the same
sinks 21 to 35 ps earlier at SS even without derates. The figures for
balancing and hold are given below in ps.

=====================================================  =====  =====  =====
Figure                                                 SS     TT     FF
=====================================================  =====  =====  =====
clk, mean of early and late over its 11,883 registers  534.3  403.2  327.6
axil_clk, mean of early and late over its 1,029        525.3  383.2  299.6
earliest early arrival, stream registers on the ports  518.7  392.0  319.0
earliest early arrival, u_regs registers on the ports  548.8  399.4  311.4
=====================================================  =====  =====  =====

The axil_clk registers are clocked 10.4 ps before the top's clk
registers at SS and 29.9 ps before them at FF (late means). The u_regs
registers on the ports are the latest of them, 33.8 ps after the mean
of all 1,029 at SS. Flat timing of the same layout reads the axil_clk
registers 6.9 ps before the top's clk registers at SS, where it read
them 25.3 ps after on commit a951e79. The axil_clk line is built of
cells and the clk branches mostly of wire, as the design plan, section
6.2, explains. A host that balances its AXI4-Lite flops at one corner
must allow for that shift at the other.

On commit 6b3bb32, an ideal edge at the pins instead of the BUFx4
driver made the late arrivals of the first table 8.2 to 8.4 ps earlier
at SS, 5.5 to 5.8 ps at TT and 4.2 to 4.3 ps at FF. This difference
was not measured again on commit 66fa7d0.

The clock budget allows 640 ps from a clock pin to any sink. Across
the whole engine of commit 66fa7d0, with the slices' registers taken
from the clock-tree paths of their Liberty views, the rising edge of
clk arrives between 491.5 ps (earliest early arrival, in u_slice7) and
569.7 ps (latest late arrival, in u_stream_out) at SS, 373.9 and
428.9 ps at TT, and 305.2 and 349.9 ps at FF. The latest sink of either
clock is u_regs.rdata_q[0] on axil_clk, at 576.1 ps at SS, 63.9 ps
inside the cap.

Flat timing of commit 66fa7d0 reads both levels' netlists with
sign-off's extraction of each. It places the latest sink at
u_regs.rdata_q[0] on axil_clk, at 576.1 ps at SS as above, with a skew
of 58.9 ps across the engine (517.2 to 576.1 ps). The taps lie between
231.3 and 245.4 ps at SS, a spread of 14.1 ps against the 15 ps
allowed and 11.2 ps on commit a951e79. The worst skew within a slice
is 24.2 ps (u_slice5), and the top's clk registers are clocked 8.2 ps
after the mean of the slices' registers (545.0 against 536.8 ps).

The sign-off command's clocks check of the top of commit e9c7125
(run 020) counts a clock latency of 535.0 ps, the mean arrival of the
clk registers at SS, and a clock skew of 52.4 ps. Its mean arrival of
the axil_clk registers at SS is 525.9 ps. In the func mode all 398 clk
port registers lie within 8.7 ps of their clock's mean
(u_stream_in.port_data[55] at FF, against 33.3 ps allowed), and the
1,029 on axil_clk within 39.5 ps (u_regs.rdata_q[0] at SS, against
66.7 ps). In the shift mode the clk port registers lie within
12.0 ps, against 250 ps. In the release run of commit a951e79 the
latency was the axil_clk mean of 558.4 ps and the skew 61.5 ps.

3 Port budgets
==============

The port budgets of the engine's constraints are listed below by mode.
Each is the share of the cycle that lies outside the block, as input or
output delay in ps. In the shift mode every port except the clocks is
timed against clk.

=================================  ====  ==========  =============  ==============
Ports                              Dir   Clock       Func max/min   Shift max/min
=================================  ====  ==========  =============  ==============
s_axis_tdata, tvalid, tlast        in    clk         250 / 0        1,000 / 0
s_axis_tready                      out   clk         250 / 0        1,000 / 0
m_axis_tready                      in    clk         300 / 0        1,000 / 0
m_axis_tdata, tvalid, tlast        out   clk         300 / 0        1,000 / 0
s_axil_* inputs, axil_rst_n        in    axil_clk    600 / 0        1,000 / 0
s_axil_* outputs, irq              out   axil_clk    600 / 0        1,000 / 0
rst_n, scan_en, scan_in            in    clk         300 / 0        1,000 / 0
scan_out                           out   clk         300 / 0        1,000 / 0
=================================  ====  ==========  =============  ==============

The clock periods are 666.7 ps (clk) and 1,333.4 ps (axil_clk) in the
func mode, and 5,000 ps for both in the shift mode, with rising edges
aligned. Both clocks are created on their ports and timed as one
synchronous pair without exceptions. The setup uncertainty is 20 ps and
the hold uncertainty 8 ps. Cell and net delays are derated by 0.95
(early) and 1.05 (late), the SRAM macros by 0.90 and 1.10. All inputs
are driven by BUFx4_ASAP7_75t_L and all outputs load 5 fF. scan_en is
0 by case analysis in the func mode and 1 in the shift mode.

The budgets count from the engine's mean register arrival of the
port's clock, not from the clock pin. The hand-off SDCs give that
point as the clock pin of the register nearest the mean, named as the
reference pin of every budget (section 8). A neighbour whose stream
flops are clocked at the arrivals of section 2 has the full 250 ps or
300 ps for its clock-to-output and the route up to the pin. Any offset
between its clock and that mean comes out of the budget.

The register paths between clk and axil_clk inside the engine are
timed with the edges of the two pins aligned. Timed flat on sign-off's
extraction of the release layouts, with the uncertainty and derates
above, they leave the window below for the arrival of the axil_clk pin
against the clk pin (run 020, func mode). An early axil_clk pin takes
from the hold slack of the paths from axil_clk into clk and from the
setup slack of those into axil_clk, and a late one from the other two.

=======  ==============  =============
Corner   Early (ps)      Late (ps)
=======  ==============  =============
SS       102.2           9.0
FF       9.7             19.4
=======  ==============  =============

The chip must hold the axil_clk pin within this window of the clk pin
at each corner, or time the engine flat from the hand-off netlists and
parasitics. A chip that derives axil_clk with a divide-by-two flop on
clk and balances the two pins to an ordinary skew target can miss it
at FF. Outside the window a register write can reach the clk domain
one edge early, so that a load runs with sizes that are neither the
old nor the new ones, or an event pulse or a live STATUS bit can miss
the register file. The shift mode leaves the same window.

4 Resets
========

Both resets are synchronous and active low, and each clears its own
domain only. Their minimum lengths, taken from the interface
specification, section 6, are listed below.

==========  ========  ==========  =================  ===============================================
Reset       Clock     Pin         Minimum length     Clears
==========  ========  ==========  =================  ===============================================
rst_n       clk       west edge   16 clk cycles      the run, the load, the unload, the latched
                                                     configuration, every slice's control state
axil_rst_n  axil_clk  north edge  4 axil_clk cycles  every register, the sticky bits, irq and the
                                                     AXI4-Lite handshake state
==========  ========  ==========  =================  ===============================================

The engine has no reset synchronizer. Each reset is sampled as a data
input of its clock with the budgets of section 3, so the chip must
drive it from a flop on that clock and keep the clock running while it
is low. The grid buffers are cleared by neither reset.

No order between the two domains is required. Either can be asserted
alone: rst_n abandons a run, load or unload and leaves the registers
and sticky bits as they are, while axil_rst_n returns the registers to
their reset values and lets the clk domain complete what it has begun.
At power-on both are asserted for at least their minimum lengths. After
both are released, the host waits for READY (STATUS bit 4), which rises
at most 16 clk cycles after rst_n is released, before the first charge
beat. The cases at the edges of a reset are given in the interface
specification, sections 6.1 to 6.3.

5 Scan
======

All flops of both levels are SDFH scan flops with their scan enable on
scan_en, and the clock gates take scan_en as their test enable. Chain i
runs from scan_in[i] to scan_out[i]. The chains of commit a951e79,
traced through the routed netlists of the top and of the slice, are
listed below.

=======================  ==============  ========  =====  ==========
Chains                   Ports           Clock     Count  Flops each
=======================  ==============  ========  =====  ==========
slice s, chains 0 to 3   [4s] to [4s+3]  clk       32     2,253
top                      [32] to [34]    clk       3      3,961
top, register file       [35]            axil_clk  1      1,029
=======================  ==============  ========  =====  ==========

The 36 chains hold 85,008 flops. On the layout of run 011 the top's
clk chains held 3,832 flops each, so the lengths follow the layout.
SDFH has QN only, so the polarity of a chain follows the number of
flops and inverters on it. All 36 chains of commit a951e79 invert, as
did those of commit 6b3bb32, whereas the three top clk chains of run
011 did not. A tester takes lengths and polarities from the chain table
that the shift check writes for the layout in use.

The chains shift at 200 MHz, both clocks at 5,000 ps with rising edges
aligned, and the scan ports then have 1,000 ps on each side. In
functional operation scan_en must be held low. Both ends of each
chain pass an AND with scan_en, so scan_out reads 0 and scan_in is
ignored while scan_en is low.

The shift simulation (design plan, section 9.2) passed all 36 chains
of commit a951e79 in 8,114 cycles in the release run, and those of run
011 in 7,856 cycles. It runs without timing. The sign-off command's
slack check timed the shift mode on the same layout, with a worst setup
slack of 2,747.6 ps at SS and a worst hold slack of 4.0 ps at FF. Flat
timing of the shift mode meets hold by 5.8 ps at SS and 4.6 ps at FF.

6 Power
=======

The block has one supply pair, VDD and VSS, and no power domains. The
grid layers are listed below.

=======  ==========  ===========  ===================================================
Layer    Width (um)  Pitch (um)   Extent
=======  ==========  ===========  ===================================================
M1, M2   0.018       cell rows    rails, slices and the top's rows
M5       0.120       5.40         top, in the spine and the channels
M6       0.288       5.40         top, in the spine and the channels
M7       0.544       10.80        top, in the spine and the channels
M8       1.600       10.80        the whole engine, to the west and east edges
M9       1.600       10.80        the whole engine, to the north and south edges
=======  ==========  ===========  ===================================================

The top's straps up to M7 stop a row halo (1.08 um) short of the
slices. Inside a slice the rails feed M5 straps at 2.7 um and M6 straps
at 5.4 um up to its M7 supply pins, and the top's M8 straps reach down
to those pins. The pitches above are per net, so VDD and VSS straps
alternate every 5.4 um on M8 and M9.

The supply pins lie on M8 and M9. Each net has 62 vertical M9 straps
over the full height, pinned along their whole length and at both ends
(186 pin shapes), with VDD from x = 13.284 to 672.084 um and VSS from
x = 7.884 to 666.684 um. Each net also has 33 horizontal M8 straps
that reach the west and east edges (66 pin shapes). The figures are
the same on commits 66fa7d0, a951e79 and 6b3bb32 and on run 011.

6.1 Power at the workload
-------------------------

The sign-off command's power check runs each level at TT in the func
mode over the workload of the bench's sign-off runs (10,769 ns), with
clk at 1.5 GHz. The power of each level of commit 66fa7d0 is given
below by group in mW, as ``make power-report`` reads it from the
check's run.

===================  =======  =======
Group                Slice    Top
===================  =======  =======
clock network        3.601    6.256
sequential           8.364    5.417
combinational        5.077    2.558
macro, Liberty       7.933    0.000
macro, IR allowance  30.000   440.000
total                54.975   454.231
===================  =======  =======

The slice adds an allowance of 2.5 mW for each of its twelve SRAMs.
The top counts each slice as a macro of 55.0 mW and nothing more, so
its Liberty row for macros is zero and the eight slices make 440 mW of
its total. The workload takes 592.0 nJ in a slice and 4,891.6 nJ in
the engine. Release 1.1 drew 97.8 mW in each slice and 805.6 mW in the
engine.

The SRAM clocks and the register groups that load in few cycles are
clocked through clock gates (design plan, section 4). At the workload
the SRAM gates open in 6.7% of cycles in CHG, 23.6% in WK1 and 10.7%
in WK2 and POT.

6.2 Static IR drop
------------------

The static drop limit of 2% a rail is divided into 0.5% in the slice
and 1.5% in the top. The sign-off command measures the figures below
at 0.70 V with 2.5 mW for each SRAM, both levels in the release run of
commit d1d3940.

=======  ============================  ======  ================  ==========================
Level    Sources                       Net     Drop              Worst point
=======  ============================  ======  ================  ==========================
slice    its 29 M7 pin shapes a net    VDD     0.245%, 1.71 mV   clkbuf_leaf_17_clk
\                                      VSS     0.215%, 1.50 mV   clkbuf_leaf_90_clk
top      its 186 M9 pin shapes a net   VDD     0.75%, 5.24 mV    over u_slice0
\                                      VSS     0.67%, 4.70 mV    over u_slice7
=======  ============================  ======  ================  ==========================

The top's analysis counts each slice at 55.0 mW, which covers
sign-off's power figure for the slice (section 6.1). In release 1.1 it
counted 97.8 mW a slice and read 1.331% (VDD) and 1.235% (VSS), with
the peaks over the slices, whose current crosses the top's M8 and M9
straps and vias. The top's figure of run 011, 0.589%, gave the slices
no current and so left their drop out.

These figures assume that the chip's supply reaches each M9 strap of
the engine at its full potential, because the analysis feeds all M9
pin shapes as ideal sources and models no bump, package or chip grid.
The chip's grid must bring the supply onto all 62 straps of each net,
and the drop in the chip's grid adds to the engine's.

7 Routing layers
================

The layers of each level are listed below. The limits are those of the
specification, which the sign-off command checks.

======  ==================================  ======================================
Level   Signals                             Supply
======  ==================================  ======================================
slice   M1 to M6                            M1 and M2 rails, M5 and M6 straps,
                                            pins on M7
top     M1 to M7, the H-tree on M6 and M7   M1, M2 and M5 to M7 in the spine and
                                            channels, M8 and M9 over the whole engine
======  ==================================  ======================================

In the release run of commit a951e79 the routing check found no signal
net above M7 and no supply above M9, and the top used 22,022 um of M7
out of 879,146 um of signal wire. On run 011 it used 22,941 um of
841,018 um.

The chip may route nothing over the engine on M1 to M9. M8 and M9 carry
the engine's supply straps over its whole area, and the abstract LEF
obstructs M1 to M9 over the full outline. This was checked by writing
the abstract of the top of commit 6b3bb32. Chip signals go around the
block. The Pad layer above M9 is left free, and the supply can come
down from it through V9 onto the M9 straps.

8 Views and corners
===================

``make views`` writes the hand-off set of both levels from the routed
databases and sign-off's parasitics as they stand. It rebuilds nothing
and stops before writing if an input is missing. The files are listed
below.

=============================================  ===============================================
Files                                          Content
=============================================  ===============================================
msm_engine.gds, msm_slice.gds                  layout, the slices merged into the engine
msm_engine.lef, msm_slice.lef                  abstracts, the engine's supply pins on M8, M9
msm_engine.v, msm_slice.v                      netlists without tap, filler and decap cells
msm_engine_physical.v, msm_slice_physical.v    netlists with them
msm_engine_{SS,TT,FF}.lib, msm_slice_*.lib     timing views, one corner each
msm_engine_{SS,TT,FF}.spef, msm_slice_*.spef   sign-off's extraction, one file a corner
msm_engine_{func,shift}_{SS,TT,FF}.sdc         constraints by mode and corner, standalone
msm_slice_{func,shift}_{SS,TT,FF}.sdc          the same for the slice
msm_{engine,slice}_sdc_standalone.txt          each mode SDC read alone against its mode
                                               file at its own corner, within 0.01 ps
msm_engine_liberty_vs_flat.txt                 the engine's stream port arcs at SS and FF
                                               against flat timing, within 2 ps
MANIFEST.csv                                   each file with its level, view, corner or
                                               mode, sha256, commit, run, sources and notes
=============================================  ===============================================

The engine's Liberty views are written from the flat engine, both
netlists with sign-off's SPEF of each level. With VIEWS_ENGINE_TIMING
set to hierarchical they come from the routed top with the slices as
macros. On run 011 that view put the top's clock 2.1 ps later at SS
and its stream port arcs up to 3.6 ps off flat timing. The timing views
are written from the constraints without their set_driving_cell lines.
They are timing models with port arcs only and do not hold the
register paths between clk and axil_clk inside the engine, so chip
timing with them does not check the window of section 3.

The mode SDCs stand alone. One is written for each mode at each of
sign-off's corners, SS, TT and FF, by the timer, after it has read the
project's mode file on sign-off's database of the routed level with
that corner's libraries, sign-off's extraction of that corner and the
clock tree taken as built. The top is read with the slice's Liberty
view of the same corner. Every corner has a session of its own. In that
session sign-off's SDC procedure at_mean_arrival picks the register
clock pin nearest the mean arrival of each clock's registers, and the
written file names that pin with -reference_pin in every port budget.
The file sources no other file and holds no Tcl procedure. Its clocks,
uncertainty, derates, case analysis, driving cell, load and budgets
are those of section 3, with every port listed by name and the clocks
propagated. The reference pins belong to the layout and to the corner,
so each SDC must be used with the netlists and SPEF of the same
hand-off set and with the libraries of its own corner.

A fresh session at the same corner then reads each written SDC alone
on the same database and extraction. ``make views`` stops unless the
file has no source line and the session gives the worst setup and hold
slack of every clock, and of every port, within 0.01 ps of the session
that read the mode file. The two check tables list both sets of
slacks and the reference pin of each clock, mode and corner.

``make views`` ran on the sign-off databases and extraction of the
release runs of commit d1d3940 (run 016), of commit 0c9893b (run 018)
and of commit e9c7125 (run 020) and wrote 35 files each time. In each
run, each of
the twelve mode SDCs passed the check above at its own corner, with no
port's setup or hold slack differing from the mode file, and the
engine's Liberty passed its check against flat timing. The last column
below compares the clk reference pin with the one that the sign-off
command's own session of the same mode and corner names, as read on
the files of release 1.1 (commit a951e79), and was not read again on
those of run 016.

======  =====  ===============================  =====  ===================================
Level   Mode   Files                            Ports  clk reference pin
======  =====  ===============================  =====  ===================================
slice   func   msm_slice_func_{SS,TT,FF}.sdc    721    sign-off's at every corner
slice   shift  msm_slice_shift_{SS,TT,FF}.sdc   721    another register at every corner
engine  func   msm_engine_func_{SS,TT,FF}.sdc   574    sign-off's at every corner
engine  shift  msm_engine_shift_{SS,TT,FF}.sdc  574    another register at every corner
======  =====  ===============================  =====  ===================================

The register differs from corner to corner in every mode, although
sign-off's three SPEF files are one extraction, so the libraries alone
move the mean arrival. The engine's axil_clk budgets in the func mode
name sign-off's pin at every corner as well. In the shift mode every
budget of the engine counts from clk, as in sign-off's shift sessions.
A copy of msm_slice_func_TT.sdc that named the SS file's pin in place
of its own failed the check at TT, with 2.84 ps less clk setup slack
than the mode file and 1,441 port setup or hold slacks off, so each
file holds at its own corner only.

In the shift mode, scan_en at 1 leaves most of the slice's registers
without a clock edge in a session that reads the mode file, so the mean
and the pin differ from those of sign-off's shift sessions, which take
the mean over all registers as in the func mode.

On run 011 and on commits 6b3bb32, a951e79 and 66fa7d0 sign-off's
three SPEF corners are one extraction with the kit's rules, so the
copies have the same content, and the manifest notes it. The SRAM fakeram_256x64 is an
empty cell in both GDS files, because the kit gives it as LEF and
Liberty only. The target does not check that sign-off's parasitics
belong to the routed databases that it reads, so it must run after the
sign-off command on the same layouts. Only its SDC part was run for
this document, on commit a951e79.

9 What was run and what was not
===============================

The items below bound the figures of this document.

- There is no silicon. The kit is ASAP7, a predictive kit, and all
  figures come from its views.
- The SRAM is an abstract fakeram model with a typical timing view
  only, which stands in at all three corners under a derate of 0.90 and
  1.10, and a power of 2.5 mW assumed for the IR analysis. Figures that
  rest on it (slice timing, the slices' clock-tree paths in section 2,
  the drop in section 6) are estimates.
- The insertion delays of the tables of section 2 are timed
  hierarchically on sign-off's extraction of commit 66fa7d0, one set of
  parasitics for all three corners. Flat timing of the same layout
  clocks the top's clk registers 3.5 ps earlier on average at SS
  (545.0 against 548.5 ps) and the axil_clk registers at the same mean
  (538.1 ps).
- The sign-off command's slack and electrical checks on commit e9c7125
  (run 020) read a worst setup slack of +9.4 ps at SS and a worst hold
  slack of +1.9 ps at FF over both modes on the top, and +14.2 ps and
  +3.3 ps (both at SS) on the slice. All 13 electrical items passed at
  each level.
- Flat timing of commit e9c7125 (run 020) meets setup by 1.1 ps at SS,
  from u_stream_out.port_data[179] to m_axis_tdata[179], and hold by
  9.0 ps at SS and 6.0 ps at FF in the func mode, in the shift mode and
  with scan_en free. It counts the port budgets from a register near
  the mean clk arrival of all registers (u_slice6/u_stage_ring.ring[30]
  on that path), which the slices' registers dominate and which lies
  earlier than the top's own. The top's sign-off run counts the same
  budget from a register of the top and reads +85.5 ps on the same
  path.
- The DRC deck of the top's release run covered 497 of the die's
  2,484 windows, and the markers of 14 rules that stock blocks also
  break were not judged. In run 016 it found 32 markers of M4.S.2
  inside the slices, at the WK1 SRAMs' pin edge. On the layouts of
  commit 0c9893b it found none, and a count over the routed slice DEF
  finds no wire end within 40 nm of a supply via pad (27 a slice
  before).
- The routed top's equivalence to the RTL is proved in CI as a chain,
  from the RTL to the placed top and from the placed to the routed
  top. CI on commit 0eda35e, with the layouts of commit 66fa7d0, and
  on commit 601fecc, with those of commit 0c9893b, proved both steps
  and the slice's equivalence.
- The static IR analysis feeds all M9 pin shapes as ideal sources,
  counts each slice at a fixed 55.0 mW in the top's power and drop, and
  models no package. No dynamic drop was analysed.
- Scan is checked for shift only. No test patterns were generated, and
  capture is timed only as the func mode.
- The hand-off views are not kept in the repository. ``make views``
  writes them again from the sign-off run of the same checkout, as it
  did in runs 016, 018 and 020.
