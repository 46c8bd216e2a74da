=================================================================
MSM grid convolution engine: design plan
=================================================================

The engine computes the long-range grid potential of one
multilevel-summation level at a time, on periodic grids of up to 24
points a side, in ASAP7 at 1.5 GHz. A level's kernel is a sum of T
separable Gaussian terms (T from 1 to 4). Each term is an x pass, a
y pass, a corner turn and a z pass, and every pass is an 11-tap
symmetric FIR with periodic wrap. What is seen at the ports is fixed
in the interface specification. This document fixes how the engine is
built: its units, the slice interface, clocking, floorplan and power.

1 Structure
===========

The design has two levels. ``msm_slice`` is a hardened partition,
placed eight times. ``msm_engine`` is the top. It holds the eight
slices, the corner-turn crossbar, the sequencer, the coefficient
store, the stream distribution and the AXI4-Lite registers. The
planned sizes are given below. Cell counts are the requirements'
estimates and are replaced by the figures of the first synthesis in
the run records.

=========================  ==========  =======  =========
Item                       Per slice   Top      Engine
=========================  ==========  =======  =========
standard cells (estimate)  40,000      24,000   344,000
fakeram_256x64 SRAMs       12          0        96
FIR lanes (LANES)          2           0        16
=========================  ==========  =======  =========

2 Data organization
===================

2.1 Ownership
-------------

Slice s (0 to 7) owns the z-planes z = s + 8j (j = 0, 1, 2) that lie
below nz. Charge and the x-pass and y-pass results are kept in plane
layout. After the corner turn, slice t owns the columns x = t + 8c
(c = 0, 1, 2) that lie below nx, for every y and z, in column layout.
Each slice has a 3-bit input ``slice_id``, tied off in the top, from
which it derives its planes, its columns and the rotation of its
crossbar lanes.

2.2 Banks
---------

A bank is three 256 x 64 SRAMs side by side, 256 words of 192 bits. A
word holds eight values, value k in bits 24k+23 to 24k. The SRAM has
no write mask, so every write is a whole word. Addresses use a fixed
stride, whatever the grid size. The four banks are listed below.

=====  ===========================  =============  ================================
Bank   Content                      Layout         Address of a word
=====  ===========================  =============  ================================
CHG    charge                       plane          72 j + 3 y + w    (x = 8w..8w+7)
WK1    x-pass result, then turn     plane, column  72 j + 3 y + w, then 72 c + 3 y + wz
WK2    y-pass result                plane          72 j + 3 y + w
POT    potential accumulator        column         72 c + 3 y + wz   (z = 8wz..8wz+7)
=====  ===========================  =============  ================================

At size 24 a bank uses 216 of its 256 words. Positions of a word at or
above the axis size are written as zero and never read into a result.

2.3 Arithmetic
--------------

The pass, weight and accumulation are those of the interface
specification, section 2. A lane forms five pre-additions
v[i-k] + v[i+k] (25 bits), six products by 12-bit coefficients, an
adder tree, the rounding constant, the shift and the saturation.

3 Operation
===========

3.1 Sequence of a term
----------------------

The sequencer in the top runs each term as follows:

1. It waits until every slice is idle.
2. It loads the term's three coefficient sets and its weight into
   every slice, one set a cycle.
3. It starts the x and y passes in every slice. Each slice runs them
   on its own planes and reports ``seq_xy_done``.
4. Once all eight slices have reported, it starts the corner turn in
   every slice in the same cycle. The slices run the turn in lock
   step and then each runs its z pass, weighting the results and
   writing (first term) or adding them into POT, and reports
   ``seq_z_done``.

Within a slice the passes overlap where their data allow. The first y
strip is read while the x pass finishes its last plane, and the z pass
reads each column word as soon as the turn has written it, so it
overlaps the turn's last plane. After the last term the stream-out
unit reads POT from the slices and sends the potential on m_axis.

3.2 Passes in a slice
---------------------

A lane produces one output a cycle. The x pass reads a row of three
CHG words into a ring register, so that taps are fixed positions and
wrap is a multiplexer, and writes WK1. A second three-word register is
loaded with the next row while the current one is used, since the
row's first and last words stay live to its last cycle. The y pass
slides an 11-word window down a strip of one x-word of WK1 and writes
WK2. It fills the window with ten words at the start of each strip.
The z pass stages a column of up to three WK1 words as the x pass
does, multiplies each result by the weight and reads, adds and writes
POT.

3.3 Corner turn
---------------

The turn is an 8 x 8 transpose of 24-bit values every two cycles. In
step (j, y, m) every source slice s reads its WK2 word at plane j, row
y and x-word m, and sends value x = 8m + t to destination t. Link lane
i (0 to 3, 24 bits each) of source s carries the value for destination
(s + i + 4p) mod 8 in phase p. Destination t therefore takes lane i
from source (t - i - 4p) mod 8, which is a 2:1 multiplexer on each bit
in the top. It receives one value from each source, which is z =
8j + s of column (x = 8m + t, y), and writes them as WK1 word
72 m + 3 y + j. A source sends zero for a plane j with s + 8j >= nz.
The steps run over j < ceil(nz/8), y < ny and m < ceil(nx/8), j
slowest and m fastest. At size 24 there are 216 steps, 432 cycles.

3.4 Cycle budget
----------------

The budget of one term at size 24 and two lanes is given below. Fixed
overhead must stay under 176 cycles.

====================================================  ==========
Step                                                  Cycles
====================================================  ==========
x pass (3 planes x 24 rows x 24 points / 2 lanes)     864
y pass                                                864
corner turn                                           432
z pass                                                864
y-strip fills, pass fills, turn latency, barriers     at most 176
term                                                  at most 3,200
====================================================  ==========

At one lane a pass takes 1,728 cycles, with the same overhead.

4 Units
=======

Every unit is built at full size. SRAMs and clock gates sit behind the
wrappers ``msm_sram_256x64`` and ``msm_clock_gate``. Every slice port
except the crossbar's is registered on both sides of the boundary.

Every stream port of the engine meets a register beside its pin.
s_axis_tready and the three outputs of m_axis come straight from
registers, and s_axis_tdata, s_axis_tvalid and s_axis_tlast enter a
register before any logic. m_axis_tready reaches only the output port
registers, a one-word skid register and the unload-done flag, so no
port path runs through a clock gate's enable, the output FIFO's credits
or along the spine. The output FIFO returns a credit when a word leaves
it, so the skid register costs no throughput, and the input register
adds one cycle to a load. A START first holds s_axis_tready low for one
cycle, so that a beat taken at that edge is seen before the START is
accepted.

A register group that loads only in some cycles is clocked through a
clock gate whose enable is the group's load condition. Each SRAM has a
gate of its own, enabled by its bank's ce register, because its clock
pin draws the same power whether ce is set or not. ce stays on the
SRAM, so the content never depends on the gate. Every gate's test
enable is scan_en. Section 8.1 lists the gates and how often each
opens at the workload. The units are listed below.

=====  =====================  =========================================================
Level  Unit                   Function
=====  =====================  =========================================================
slice  pass controller        address generation and sequencing of x, y, turn and z
slice  banks                  CHG, WK1, WK2 and POT, three SRAMs each, each SRAM gated
slice  staging                ring registers with a three-word shadow, 11-word y window
slice  FIR lanes (LANES)      pre-adders, six 25 x 12 multipliers, adder tree, rounding
slice  weight and accumulate  weight multiply, POT read-modify-write
slice  turn port              word split into two 96-bit phases, word assembly
top    register file          AXI4-Lite registers and irq on axil_clk
top    coefficient store      level configuration, latched into the clk domain at START
top    sequencer              term and pass order, barriers, DONE
top    stream in              port registers, s_axis to the owning slice along the spine
top    stream out             pipelined gather from the slices, credit FIFO, port registers
top    crossbar               8 x 96 bits each way, 2:1 multiplexers, one spine register
top    reset pipeline         rst_n registered and distributed to the slices
=====  =====================  =========================================================

5 Slice interface
=================

5.1 Ports
---------

The slice's ports are listed below. All are on the spine edge except
the scan ports. Inputs are registered once inside the slice and outputs
leave from registers, except xbar_in, which goes straight to the
destination port register, and xbar_out, which is that port register.

================  =====  =====  ===========================================================
Port              Dir    Width  Function
================  =====  =====  ===========================================================
clk               in     1      clock tap
rst_n             in     1      from the top's reset pipeline, synchronous, active low,
                                  at least 16 clk cycles
slice_id          in     3      slice index, tied off in the top
seq_nx            in     5      grid size in x, stable during a level
seq_ny            in     5      grid size in y, stable during a level
seq_nz            in     5      grid size in z, stable during a level
seq_coef_load     in     3      one-hot: latch seq_coef as the x (0), y (1) or z (2) set
seq_coef          in     72     c0 in [11:0] up to c5 in [71:60]
seq_weight        in     16     term weight, latched with the z set
seq_first         in     1      with seq_turn_start: the term writes POT instead of adding
seq_xy_start      in     1      pulse: run the x pass and then the y pass
seq_turn_start    in     1      pulse: run the turn and then the z pass
seq_ready         out    1      the slice is out of reset
seq_xy_done       out    1      pulse: the y pass has written its last word
seq_z_done        out    1      pulse: the z pass has written its last word
chg_valid         in     1      write chg_data to CHG at chg_addr
chg_addr          in     8      CHG word address
chg_data          in     192    charge word, values with x >= nx already zero
pot_req           in     1      read POT at pot_addr
pot_addr          in     8      POT word address
pot_valid         out    1      pot_data holds a word read by pot_req
pot_data          out    192    potential word
xbar_out          out    96     turn source, lanes 0 to 3
xbar_in           in     96     turn destination, lanes 0 to 3
scan_en           in     1      scan shift enable
scan_in           in     4      chain inputs
scan_out          out    4      chain outputs (0 in RTL)
================  =====  =====  ===========================================================

5.2 Commands
------------

The top issues seq_coef_load and seq_xy_start only while the slice is
idle: after seq_ready rises and before any command, or after seq_z_done
of the previous term. It issues seq_turn_start only after every slice
has reported seq_xy_done for the term, to all slices in the same cycle.
chg_valid is only asserted while no term runs, and pot_req only after
the last term's seq_z_done. The slice needs no back-pressure on any of
them. The sizes must be valid with the first command that uses them
and stay stable until the unload ends.

seq_ready is rst_n delayed by two edges. The control state is reset
with the same two-edge delay. seq_xy_done is a one-cycle
pulse one edge after the last WK2 write. seq_z_done is a one-cycle
pulse once both the last POT write and the last turn write have
happened, so a slice that owns no column still waits for the turn.
xbar_out is zero outside the turn and for planes that the slice does
not own. pot_data is meaningful only while pot_valid is high.

Inside the slice, words of WK1 and WK2 in plane layout are stored
rotated by the slice index (position r holds x = 8w + (s + r) mod 8),
and WK1 words in column layout are in link order (position r holds
z = 8j + (t - r) mod 8). The staging registers restore the natural
order. CHG and POT words are in natural order.

5.3 Cycle timing
----------------

Edges are counted from edge E, at which the slice's input register
captures the request, so the top's output register launched it at edge
E-1.

===========================  ==================================================================
Request                      Response
===========================  ==================================================================
chg_valid                    CHG written at edge E+1
pot_req                      SRAM read at edge E+1, pot_valid and pot_data from edge E+2
seq_turn_start               step k: WK2 read at E+1+2k, xbar_out phase 0 from E+2+2k and
                             phase 1 from E+3+2k, xbar_in phase 0 captured at E+4+2k and
                             phase 1 at E+5+2k, WK1 written at E+6+2k
===========================  ==================================================================

The top's spine register captures phase 0 of step k at edge E+3+2k and
phase 1 at edge E+4+2k. Its multiplexer select is therefore a function
of the edges elapsed since the top launched seq_turn_start. A value
takes five cycles from its WK2 read to its WK1 write, within the
seven-cycle limit of the requirements.

5.4 Slice budgets
-----------------

The slice's port delays count from its own mean register arrival. On
the flat extracted engine at SS (run 014), the taps arrive at 237.9 to
249.1 ps (mean 243.7 ps), the slices' registers at 534.3 ps on average,
and the top's registers at 545.4 ps. A top register therefore launches
into a slice 11.1 ps after the instant that the slice's budgets count
from, and captures from it as much later. The budgets below take that
offset, the top's clock-to-output of about 55 ps at SS and up to 180 ps
of repeated route from the spine into the top's share.

==================  =========  =========  =================================
Ports               Max (ps)   Min (ps)   Top's share of the cycle
==================  =========  =========  =================================
spine inputs        300        0          launch offset, clock-to-output,
                                          route
spine outputs       300        0          route, setup, capture offset
xbar_in             500        40         multiplexer, spine register,
                                          half the spine
xbar_out            500        0          route to the spine register
scan, shift mode    1,000      0          of the 5,000 ps shift cycle
==================  =========  =========  =================================

The 40 ps minimum on xbar_in is the spine register's clock-to-output at
FF and the shortest repeated route. The flat run measures how much of
each budget is left: the worst boundary setup slack is 34.0 ps (out of
u_slice7 at SS) and the worst boundary hold slack 11.4 ps (out of
u_slice7 at FF) in run 014, so the budgets stand as derived. The table of tap
arrivals and boundary hold slack at both corners is a generated
document of its own in doc/, written by ``make signoff-flat``.

6 Clocks, resets and modes
==========================

Both clocks come from one source outside the engine and are timed
together. Their SDC periods are listed below.

=========  ===================  ====================================
Clock      Period (func)        Period (shift)
=========  ===================  ====================================
clk        666.7 ps             5,000 ps
axil_clk   1,333.4 ps           5,000 ps
=========  ===================  ====================================

The modes are ``func`` and ``shift``. In sign-off, scan_en is 0 by case
analysis in func and 1 in shift. The flow's own constraints leave
scan_en free, so that shift paths are timed and hold-repaired in the
flow, and bound the paths from scan_en and the scan ports by the shift
cycle. The engine ANDs the slices' scan inputs and its scan outputs
with scan_en, so that in functional operation the routes between the
east edge and the far slices carry no timing path. Each slice has four chains. The top has three clk chains and one
axil_clk chain of its own, so the engine has 36 chains. Clock gates are
ICG cells with their test enable on scan_en.

A pulse from the clk domain to the axil_clk domain is held for two clk
cycles, so it is seen by exactly one axil_clk edge. A pulse from the
axil_clk domain lasts one axil_clk cycle and is taken once by an edge
detector in the clk domain, whose history register resets to 1. No
other state spans the two domains, because a reset of one domain alone
would then raise a false event.

Clock insertion at the slow corner is budgeted below. The figures are
propagated latencies without derates on the flat extracted design.

==============================  ===========================================
Segment                         Budget
==============================  ===========================================
clk pin to slice tap (H-tree)   250 ps, spread across the eight taps 15 ps
slice tap to flop or SRAM       360 ps, skew within a slice 60 ps
clk pin to any sink             640 ps, skew across the engine 120 ps
top registers                   within 30 ps of the slices' mean arrival
axil_clk registers              within 30 ps of the top's clk registers
==============================  ===========================================

6.1 Slice clock tree
--------------------

The slice's tree starts at its clk pin in the middle of the port edge.
The tree builder balances the flops and the clock gates with a skew
bound of 35 ps. The placer puts eleven of the twelve SRAM clock gates
at the pin edge of their SRAMs, level with the clock pin at the SRAM's
upper end. The twelfth, in WK1, stands at the column's other edge,
20 um from its pin. The tree builder reaches each gate early, as it
does every gate, since the gate and its output net add delay. Each SRAM then gets a line of buffers between its gate and its
clock pin, one buffer at a time, until its arrival lies within half a
stage of the flops' mean. Its hold then costs no more than a flop's.

6.2 H-tree and the top's registers
----------------------------------

The H-tree is built by a script of its own before the tree builder
runs, with buffers placed at fixed points and double width and spacing
on its nets, which are held to M6 and M7. Its levels are listed below.

=====================  ==============================================  =========
Net                    Run                                             Layer
=====================  ==============================================  =========
clk pin to pin buffer  a few um at the south edge                      M7
trunk                  middle channel of the bottom row to the root    M7
arms                   root to the west and east branch points          M6
branches               branch points to the four column leaves          M6
drops                  leaf to the taps above and below, half a spine  M7
=====================  ==============================================  =========

The script finds its points by query. The clk port's net gives the
sinks, among which the eight clock pins of hardened blocks are the
taps; their x positions pair them into the four columns, and the
midpoints of the columns give the branch points and the root at the
spine's centre height. A column that does not hold exactly one tap above
and one below the spine, or a count of taps other than eight, stops the
script. The buffers stand at row sites nearest the computed points and
are fixed, so that legalization moves the logic around them. Every
sink then leaves the port's net, which feeds only the trunk.

The tree's figures on the flat extracted engine of run 014, without
derates, are given below.

==============================  ==============  ==============
Figure                          SS              FF
==============================  ==============  ==============
tap arrivals                    237.9-249.1 ps  176.8-185.5 ps
spread across the eight taps    11.2 ps         8.7 ps
insertion, clk pin to any sink  576.6 ps        not measured
skew across the engine          64.4 ps         not measured
==============================  ==============  ==============

Each leaf also drives two buffers of the top's own: one for the
ungated registers of its column and one for its clock gates. The tree
builder then builds trees only below these nets, below every clock
gate, and below the axil_clk root, whose trunk runs up the middle
channel beside the clk trunk to a buffer beside the clk root. A clock
gate whose registers span more than one column, or more than 64
registers, is copied so that each copy drives at most 64 registers of
one column, which keeps its tree to one or two levels and clocks it
later, nearer its registers.

The top's clk registers are then balanced to the slices' mean register
arrival, which is the mean tap arrival plus the routed slice's mean
insertion. Each branch (a column's ungated registers, or a clock gate
and its copies) gets a line of buffers in front of it until the mean
arrival of a sample of its registers lies within half a stage of that
target.

The axil_clk registers get a line in the same way, set 20 ps after
the top's clk registers' mean at the slow corner. The axil_clk clock
gates hang on a second buffer beside the axil_clk root, so that this
line does not delay them as well, and get lines of their own to the
same goal. The delay of that
line is in its cells, and that of the clk branches mostly in wire, so
the line gains more at the fast corner. Balanced at the slow corner,
the register file was clocked 88 ps before the level store at the fast
corner, and its paths into the clk domain failed hold there. The
20 ps stay inside the 30 ps of the budget above, and the clk-domain
paths into the register file have that much setup to spare.

These lines are set on estimated wires, which read the H-tree and the
top's clk branches about 27 ps shorter than routed, and the cells of a
line about as long. On the routed top, before the timing repair, the
stages of the axil_clk line are moved from LVT to RVT, which keeps
their footprint and wiring, one at a time while that brings the
axil_clk registers' mean arrival nearer to its goal and the total
negative slack at neither corner grows by more than 1 ps. The trim
reads and moves only the registers below the root's line, so the
gated axil_clk branches keep the lines set on estimated wires. On the
layout of run 015 they brought the mean of all axil_clk registers
10.4 ps before that of the top's clk registers at SS and 29.9 ps before
at FF, inside the 30 ps of the budget at SS.

The hold repair of the tree stage works on those estimated lines, so
it pads many paths that meet hold once the lines are trimmed. After
the trim, each chain of hold buffers keeps only the delay that its
least hold slack at either corner, less 15 ps, needs, and the others
are removed and their nets routed again before the routed repair. On
the layout of run 014 that left 3,610 of 7,941 hold buffers, 3.44% of
the top's cell area.

7 Floorplan
===========

The engine is a rectangle. Slices 0 to 3 form the bottom row and
slices 4 to 7 the top row, west to east, facing a horizontal spine.
The slice's port edge is its south edge, so the bottom row is mirrored
about x (MX) and the top row stands upright, and every port edge faces
the spine. The slice is sized from its synthesized area, so the engine follows
from the slice. Its utilization counts cells and SRAMs over the core:
the routed cell area is taken as 1.22 times the synthesized area, as
measured on the routed slice, and the core is made wide enough for 62%.
The sizes of the routed layouts are given below.

==========================  ============================================
Item                        Value
==========================  ============================================
slice                       159.948 x 153.360 um
channel between slices      10.020 um (at most 12 um)
spine                       full width, 50.04 um high
side strips                 5.184 um west, 5.202 um east
engine                      680.238 x 356.940 um (1.91:1)
==========================  ============================================

The slices' pins lie on the top's M4 and M5 tracks only if an upright
slice stands on the track grid and a mirrored one has its top edge a
track offset off it. The columns therefore start on multiples of the
track pitch, and the bottom row stands 0.024 um above the die edge.

In a slice the twelve SRAMs stand in four columns of three, one bank a
column, perpendicular to the port edge, with WK1 and WK2 in the inner
columns. Stacked SRAMs stand 0.48 um apart, which keeps each one's
lowest pin clear of the obstruction of the one below, and the gaps are
closed to routing on M1 to M4. A soft keep-out of 3 um lines the pin
edge of each column. A band of about 24 um along the port edge holds the port
registers. Both streams have their pins on the west edge of the
engine, within the spine, and rst_n sits with them. The stream port
registers and the logic between them and their pins, about 1,700
cells or 600 um2, are moved beside their pins after global placement
and again before the placement repair, since detailed placement draws
some of them east. The floorplan check holds each data port's register
within 20 um of its pin, and the registers behind m_axis_tready, which
stand beside the 192 output pins along 35 um of the edge, within 50 um
of it. The AXI4-Lite
ports, axil_rst_n and irq are on the north edge above the middle
channel of the top row. clk is at the centre of the south edge with
axil_clk beside it. The scan ports are on the east edge. The middle
channel of the bottom row and the centre of the spine are kept free of
cells for the clock trunk.

8 Power
=======

Slices carry M1 and M2 rails, M5 straps at 2.7 um, M6 straps at
5.4 um and power pins on M7 at 5.4 um. The top adds M7 straps to reach
the slices and M8 and M9 straps over the whole engine; its lower
straps stop a row halo short of the slices. The drop limit of 2% a rail is shared as 0.5% in the
slice and 1.5% in the top, with 2.5 mW for each SRAM.

Each SRAM's M4 supply bars are joined by vias to every M5 strap that
crosses them, except where the via's M4 pad would lie within 40 nm of
the SRAM's pin band. A WK1 SRAM has a VSS strap along its pin edge, so
its bars lose that one via each (55 vias an SRAM) and keep the others.
The vias are removed before global routing, because the router would
otherwise start pin wires 36 nm from their pads, inside the 40 nm that
the layout rules ask.

9 Checks beyond the sign-off command
====================================

The sign-off command times each mode with scan_en held by case
analysis, so neither mode checks hold on a scan path between flops
behind clock gates: in func the scan paths are off, and in shift the
ICGs pass no edge. The project's own checks therefore cover the items
below. Each fails on a missed figure and on input that it can't read.

=================================  ==================================================
Check                              Rule
=================================  ==================================================
flat timing, both levels           top netlist and the eight slice netlists with their
                                   extracted parasitics, setup and hold at SS and FF
                                   in both modes
scan-path hold                     the same flat run with scan_en free, failing on any
                                   hold violation on a scan path and on any flop
                                   without a clock
insertion, skew and tap spread     640 ps from the clk pin, 120 ps across the engine,
                                   60 ps within a slice, 15 ps across the taps
utilization and channels           62 +- 2% routed in a slice, channels at most 12 um
SLVT and hold-buffer shares        at most 35% of cells, under 7% of cell area
scan shift                         a shift simulation through every chain
four-state reset                   no control output unknown after both resets
=================================  ==================================================

9.1 Scan chains
---------------

Every flop of both levels is an SDFH scan flop with SE on scan_en.
SDFH has QN only, so each flop inverts the shifted data. Chains are
stitched by location after the first global placement, and chain i
runs from scan_in[i] to scan_out[i]. The chains of the routed layouts
are listed below.

=========================  ==============  ========  ======  ==========
Chains                     Ports           Clock     Count   Flops each
=========================  ==============  ========  ======  ==========
slice s, chains 0 to 3     [4s] to [4s+3]  clk       32      2,253
top, register side         [35]            axil_clk  1       1,029
top, rest                  [32] to [34]    clk       3       3,832
=========================  ==============  ========  ======  ==========

The top's clk flops are cut into three bands of equal count from south
to north. Within a band the flops behind one clock gate are walked
together, because a shift path between two clock gates spans two
branches of the tree and needs hold buffers. Both ends of every chain
pass an AND with scan_en in the top, so each scan output reads 0 while
scan_en is low. The top has no synchronizer that a chain could end on,
because both clocks come from one source and are timed together. In
shift both clocks run at the shift period with their rising edges
aligned. A tester takes the lengths and polarities from the chain table
that the shift check writes for each layout.

9.2 Scan shift check
--------------------

The check traces every chain in the netlist from scan_out back to
scan_in, through buffers, inverters, the scan_en gates and the slice
boundary, and counts its flops and inversions. It fails where a chain
stops or reaches another scan input, where a flop lies on no chain or
on two, and where a flop has no scan form.

A testbench then holds scan_en high and shifts every chain at once. The
input of each chain is a walking one and a walking zero over 128
cycles, followed by a pseudo-random sequence 64 bits longer than the
longest chain. A chain of n flops must return every input bit n cycles
later with its traced polarity, and its output must never be unknown
once the chain is flushed. Finally scan_en is lowered, and every gated
output must read 0. The slice is checked on its own routed netlist,
the engine on the routed top netlist with the slice netlist for each
of the eight instances, with the kit's cell models and the project's
clock gate and SRAM models, without timing (``make signoff-scan``).
