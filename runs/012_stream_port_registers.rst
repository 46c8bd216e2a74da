.. ---------------------------------------------------------------------
.. 012_stream_port_registers.rst: stream port registers, top closure
.. ---------------------------------------------------------------------

=================================================================
Run 012: stream port registers and closure of the top
=================================================================

Run 011 left the top 0.4 ps short of setup at SS, on the path from
m_axis_tready to the enable of the output register's clock gate, and
flat timing 0.7 ps short on the output path out_data[124] to
m_axis_tdata[124]. Both come from the stream's first and last registers
standing 120 to 240 um east of their west pins, with m_axis_tready
reaching a clock gate's enable and the FIFO's credit counter. This run
changed the RTL at that cause and then closed the top in eight passes
of its flow from synthesis, each judged by the sign-off command's slack
and electrical checks (``--only slack,electrical``, 4 to 5 minutes) on
its own output folder. The slice was not changed.

1 Change at the ports
=====================

The RTL change (commit e9898dc, the first since the freeze at 505e5ba)
gives every stream port a register at its pin. s_axis_tready comes from
one register, whose input is the sequencer's next charge-port state and
rst_n. s_axis_tdata, tvalid and tlast enter registers before any logic.
m_axis_tdata, tvalid and tlast come from port registers, backed by a
one-word skid register, and m_axis_tready reaches only those, the skid
register's valid flag and the unload-done flag. The output FIFO returns
a credit when a word leaves it, so throughput is unchanged: the bench
reads 3,024 cycles a term and 1,728 cycles of unload, as before. A
START now closes the charge port for one cycle before it is accepted,
so that a beat taken at that edge is seen first. The first RTL of the
change latched the level configuration one cycle after START and failed
the bench's resets test (axil_rst_n two cycles after START); the latch
moved back to the edge where START meets its conditions, and every test
passes.

The four-state run of CI then found m_axis_tlast unknown after both
resets: the new tlast port register had no reset, where the output
register before it had one. It now clears with rst_n (commit 1de0eea),
which changes the top's netlist by one gate after the passes below;
run 013 signs off the layout of that commit.

A layout step moves every cell between a stream pin and its registers
beside the pin after global placement and again after the placement
repair (commit 01a83aa). Without it, the placed top had the
m_axis_tdata registers 130 to 168 um from their pins; with the move
after global placement only, the repair drew the s_axis_tready register
35 to 47 um away. The floorplan check in CI now holds each data port's
register within 20 um of its pin and the registers behind
m_axis_tready within 50 um, and fails on a clock gate behind a stream
port. It failed on both placements above and passes on the final one
at 14.9 um at worst.

2 Passes
========

The passes are listed below. Flow figures are the flow's own report on
the routed top; sign-off figures are the command's slack check at SS
(setup) and FF (hold), in ps.

=====  ====================================  ============  ============  ===============
Pass   Change                                Flow setup    Sign-off      Sign-off hold
                                             / hold        setup
=====  ====================================  ============  ============  ===============
1      RTL only                              +5.3 / +2.1   not run       not run
2      move after global placement           +6.6 / +3.8   not run       not run
3      move again before the repair          +5.1 / +2.4   -2.1          -4.0 (func FF),
                                                                         -1.5 (shift SS)
4      scaled extraction rules, shift-mode   +5.6 / -5.7   +11.4         -6.2, 47 ends
       hold of the register port, ECO aim
       8 ps
5      ECO aim 5 ps with more rounds         same          +12.9         -6.4, 48 ends
6      move after the repair; ECO's hold     -1.4 / -2.7   +2.1          +5.1
       repair keeps 12 ps of setup
7      5 ps of output hold margin in the     stopped at    not run       not run
       flow's constraints; dropped           global route
                                             (37 tracks)
8      pass 6, then RVT between the stream   -1.4 / -2.7   +2.1          +5.1
       outputs and their registers
=====  ====================================  ============  ============  ===============

Pass 3's misses had three causes. rst_n reached the s_axis_tready
register through 237 ps of buffers and gates, since the repair had
drawn the register 35 um toward the sequencer. The register file's
paths into the level store met hold in the flow and missed at sign-off,
whose extraction read them 9 ps slower. And in shift mode sign-off
counts the AXI4-Lite ports' minimum delays from clk, whose registers
are clocked 20 ps before the axil_clk registers, which the flow never
timed.

The flow's extraction was then correlated with sign-off's on the
routed top of run 011 (commit 124a95e). Per-net capacitance agreed
within 2%, but sign-off's extractor keeps each straight wire as one
resistor with about three quarters of its capacitance at the far end,
where the flow's cuts it into pieces of 50 ohm or less. Rules scaled per
layer (capacitance 0.82 to 1.04, resistance 1.02 to 1.13 on M2 to M6)
brought the 20 worst FF hold endpoints to within 0.02 ps of sign-off,
pessimistic, and cut the setup gap on the 20 worst SS endpoints from
6.7 ps to 4.8 ps. A per-layer setting cannot close the rest, which grows
with the square of each straight segment's length. The table of the
comparison, before and after, is given below for the worst endpoints.

=====================================  =========  ===========  ==========
Endpoint (run 011 layout)              Sign-off   Flow before  Flow after
=====================================  =========  ===========  ==========
u_out_gate.u_icg/ENA, setup SS         -3.00      +3.72        +1.62
credit_q[4]/D, setup SS                -1.61      +2.60        +0.53
u_port3.top_z_done/D, setup SS         +9.58      +13.16       +14.41
level_coef[226]/D, hold FF             +0.35      +9.60        -0.91
level_coef[29]/D, hold FF              +1.19      +10.21       -0.31
in_data[118]/D, hold FF                +2.32      +5.25        +2.34
=====================================  =========  ===========  ==========

With the port registers beside their pins, the paths from m_axis_tready
into them must fit between hold at FF and setup at SS. Their clock
comes through the top's delay line, whose cells scale more between the
corners than the slices' trees from which the port budgets count, and
5% OCV on about 300 ps of unshared clock path takes about 30 ps at FF
and 55 ps at SS. In passes 4 and 5 the routed ECO's hold repair mended
the 47 misses but made setup -10.8 ps, and undid the round. Timed on
sign-off's parasitics, the hold-failing bits had 14 to 57 ps of setup
to spare, so the ECO's hold repair now keeps 12 ps of setup in hand and
mends them bit by bit at their inputs (pass 6). Sign-off then read
setup +2.1 ps and hold +5.1 ps in every mode and corner.

Flat timing of pass 6 met setup (+7.5 ps at SS) and missed hold at FF
by 0.2 ps on m_axis_tdata[114], counted from a register in a slice with
9.5 ps of pessimism removed. A 5 ps hold margin on the stream outputs
in the flow's constraints (pass 7) changed synthesis' input and gave a
new placement that overflowed global routing and was dropped. Pass 8
keeps pass 6's layout, which the flow rebuilt exactly, and moves the
194 LVT and SLVT cells between the stream output registers and their
pins to RVT after the ECO, with no wire changed: flat hold at FF is
+3.8 ps in every mode, and sign-off's slack is unchanged.

3 Power and drop
================

The top's power run gave the eight slices no power, so its drop left
their current out: 0.663% on the layout of pass 6. With each slice
counted at its own sign-off power, 97.8 mW (commit 5c11255), the top
reads 805 mW and a drop of 1.331% of its 1.5% share, still fed over all
of its 186 M9 pin shapes.

4 Hold buffers
==============

The hold buffers of the routed top were classified by path, one router
session a corner (flow/msm_engine/hold_classes.tcl). The counts before
(run 011) and after (pass 8) are given below.

======================  ==============  ==============
Class                   Run 011         Pass 8
======================  ==============  ==============
axil_clk to clk         3,156 (2.86%)   3,379 (2.93%)
clk to clk              1,610 (1.29%)   1,521 (1.14%)
scan                    1,331 (1.09%)   1,386 (1.07%)
slice to top            1,184 (1.10%)   617 (0.53%)
input port to register  482 (0.47%)     471 (0.45%)
register to output      12 (0.01%)      17 (0.01%)
other                   4               3
total                   7,779 (6.82%)   7,394 (6.14%)
======================  ==============  ==============

The largest cause is padding: with a hold margin of zero, the repairs
before routing pad endpoints that already meet hold. A trial from run
011's placement with the pre-route hold margin just below zero and the
margin moved to the routed ECO gave 4,021 buffers (4.1%), with the
flow's setup at +1.7 ps and hold at +11.6 ps; sign-off did not run on
it, and it was not taken into this run, whose port paths leave little
setup to spare. The next is OCV: early 0.95 against late 1.05 on about
300 ps of unshared clock path costs 31 to 33 ps of hold on every path
between branches. The axil_clk line, set 20 ps after the clk registers
at SS, comes about 30 ps before the level store at FF, because its
cells speed up more than the clk branches' wires. The port registers
remove nothing here, since the s_axis inputs needed their hold delay
before and after.

5 Not run
=========

The full sign-off command did not run in this run; run 013 is the
release run on its final commit. The flow's own final report reads the
routed top at -1.4 ps setup at SS and -2.7 ps hold at FF, where sign-off
reads +2.1 ps and +5.1 ps, and both stand in signoff/pending under the
flow's keys.
