========================================
Transmit window: launch leaves and trims
========================================

1. Cause
========

Every transmit output must arrive within -42 to +20 ps of its forwarded
clock at the pins, after the clocks' 30 and 8 ps uncertainty. In the
routed database of ``route_second`` sign-off read the window at SS as
-31.6 ps on setup (``tx_a_data[5]``, 274 of 979 endpoints) and +1.8 ps on
hold, so the band of outputs was wider than the window, not merely off
centre.

One-corner sessions at SS on that database (``report_checks -format json``
on each of the 322 outputs) gave the causes:

- The forwarded clock delay hung on one tx_clk leaf of 23 flops and the
  launch flops on seven others, so data and clock shared only the root.
  The 5% derates on the uncommon leaves took about 11 ps from each side of
  the window, and clock reconvergence pessimism gave back 6 ps.
- The leaves' arrivals spread by 6 ps in module A and 16 ps in module B,
  since their wires from the root at the tx_clk pin differ in length.
- ``tx_a_data[5]`` was 12 ps behind its module. Its QN also drove a wire
  repair buffer 16 um away, which led on to the scan chain, so the rule
  that buffers the scan load of each launch flop missed it (it looked for
  SI and scan mux pins only), and the 4.6 fF on QN made the flop x2.
- Each ``tx_m_valid`` path carried a placement repair buffer (BUFx6f),
  20 ps behind the data.

For one output alone, the window less the derates on the uncommon paths
(about 135 ps of data path and 150 ps of forwarded clock path at SS)
leaves about 16 ps, so the outputs of a module must lie within about
16 ps of each other at SS, and the forwarded clock must sit in the middle.

2. Trials
=========

Each trial ran the tree stage (where it changed) and the repair stage on
the placed database of ``route_second``, and was judged in one-corner
sessions with placement parasitics. The table gives the worst setup and
hold slack of each module's outputs in ps. Trial 0 is the flow of
``route_second``, whose routed database read -31.6 and +1.8 ps at SS.

=====  ============  ============  ===========  ===========
Trial  SS A          SS B          FF A         FF B
=====  ============  ============  ===========  ===========
0      -34.3 / 2.7   -32.8 / 6.6   -5.9 / 18.2  -5.1 / 17.8
1      -13.8 / 13.4  -27.6 / 23.0  -0.3 / 26.6  -8.1 / 31.8
2      1.9 / -23.7   -1.0 / -21.7  9.5 / 11.9   6.5 / 11.3
3      3.9 / -4.2    14.0 / -12.8  8.7 / 17.5   13.5 / 12.3
4      -2.9 / -5.8   2.0 / -2.9    12.3 / 14.6  12.7 / 16.3
5      5.1 / -3.1    10.3 / -9.2   11.3 / 18.4  11.6 / 14.7
6      5.4 / -7.4    2.8 / -1.7    13.2 / 14.3  7.4 / 18.9
7      1.5 / 1.2     7.1 / -11.1   9.2 / 19.4   11.2 / 15.2
8      6.3 / 0.8     9.6 / -9.5    11.1 / 18.4  12.3 / 14.4
9      5.1 / -2.9    8.7 / -10.1   12.9 / 16.7  16.1 / 12.7
10     0.8 / -1.7    2.9 / -1.9    13.8 / 15.8  13.2 / 16.2
=====  ============  ============  ===========  ===========

The trials were these, each on top of the one before unless it says
otherwise:

0. The flow of ``route_second``.
1. One BUFx24 leaf per module for its launch flops and forwarded clock
   delay, every QN load except the data path buffered, and placement buffers
   on the output paths removed.
2. A BUFx2 for each 18 ps ahead of each early output, and ahead of the
   forwarded clock.
3. Sizing of the inverter and output buffer in place of added buffers, and
   the delay cells one size up for the forwarded clock.
4. Two LVT leaves per module below a module buffer.
5. One SLVT leaf per module.
6. The trims after hold repair.
7. The launch flop's threshold and INVxp33 as further choices, four passes.
8. A tolerance of 3 ps and a cost for each changed cell.
9. Untouched output cells locked while each pass is legalized.
10. Two SLVT leaves per module below a module buffer: the flow now.

An added BUFx2 came to 25 to 30 ps with its wire, not the 18 ps of the
kit's table, and overshot. Sizing the inverter after each launch flop
(INVx2 to INVxp33), its output buffer (BUFx3 or BUFx2) and the flop's
threshold (LVT or SLVT) gives steps of about 5 ps, and four passes bring
the outputs of a module within 10 to 13 ps of each other. Each pass's
legalization moves neighbouring cells and undoes part of the earlier
passes, which is why the rows after it move by a few ps either way.

The single leaf per module gave the most common path, but its clock pin
slew was 71 to 81 ps at SS and 68.7 ps at TT, over the 60 ps that
sign-off allows on this kit. The flow therefore uses two SLVT BUFx24 leaves
per module below a module buffer. Their clock pin slew is 39 to 41 ps at SS
and at most 33.9 ps at TT, the outputs of each module lie within 9 ps of
each other at SS, and the window at SS is met on setup by 0.8 and 2.9 ps
and missed on hold by 1.7 and 1.9 ps (16 and 31 outputs). FF has 13 ps or
more on both sides.

3. Flow
=======

``flow/clock.tcl`` hangs each module's launch flops and its forwarded
clock delay on two SLVT BUFx24 leaves below a module buffer.
``flow/repair.tcl`` traces each transmit output back to its launch flop,
removes placement buffers on that path, buffers every QN load except the
data path, and after hold repair sizes each output towards its module's
median and brings the forwarded clock to 7 ps after the latest output at SS
(a BUFx2 per 30 ps, then its delay cells one size up at a time, then a
BUFx3 output buffer when it is late).

4. Open
=======

These figures come from placement parasitics at the repair stage, and no
routed database has been built with this flow yet. At SS the margin is
within 2 ps of zero on both sides, so the routed window is expected to miss
by a few ps until the uncommon paths are shorter: the derates on about
135 ps of data path and 150 ps of forwarded clock path take about 46 of the
window's 62 ps. The trials ran the repair stage on 3 to 6 cores beside
other runs, so their run time is not comparable with the flow's.
