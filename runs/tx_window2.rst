=======================================
Transmit window: short unshared paths
=======================================

1. Breakdown
============

Each transmit output must arrive within -42 to +20 ps of its forwarded clock
at the pins, after the clocks' 30 and 8 ps uncertainty. For one output the
sum of its setup and hold slack is that 62 ps window less what the paths
below the split of data and clock take between their late and early
arrivals. The derate of the shared path (tx_clk pin, root and module buffer)
is given back whole by clock reconvergence pessimism removal, so only the
unshared cells and wires count.

The window was broken down at SS in one-corner sessions with placement
parasitics, with ``report_checks -format full_clock_expanded`` on the setup
and the hold path of each of the 322 outputs. The database was the repair
stage of trial 10 of ``tx_window`` (runs/tx_window.rst), the flow of commit
``53d68ac``. The items of ``tx_a_data[65]``, the worst hold of module A,
are listed below. Late is the setup path for data (pin rising) and the hold
path for the clock, early the other. Taken is late less early, and the
derate column is the part of it that the 5% derates make. The rest comes
from the difference between rise and fall on the data path and from the
clock pins' capacitance range (0.338 to 0.462 fF a pin on SDFHx1 CLK), which
the late path takes at its top.

=====  ==============================  ========  =========  =========  ===========
Path   Item                            Late      Early      Taken      Derates
=====  ==============================  ========  =========  =========  ===========
data   wire to leaf                    1.2       0.9        0.3        0.1
data   leaf, BUFx24 SLVT, 81 sinks     34.7      29.1       5.6        3.2
data   wire to launch flop             3.0       2.2        0.8        0.3
data   launch flop, SDFHx1 LVT         70.1      60.7       9.4        6.5
data   inverter, INVx1 LVT             18.7      11.8       6.8        1.5
data   output buffer, BUFx2 LVT        33.8      29.4       4.4        3.2
data   wires after the flop            0.5       0.4        0.1        0.0
clock  wire to leaf                    1.2       0.9        0.3        0.1
clock  leaf, BUFx24 SLVT, 81 sinks     34.7      29.1       5.6        3.2
clock  wire to first delay cell        5.3       3.9        1.4        0.5
clock  delay cells, HB2, HB2, HB1      102.5     87.1       15.4       9.5
clock  output buffer, BUFx2 LVT        33.8      30.0       3.8        3.2
clock  wires between, to pin           0.9       0.8        0.1        0.1
total                                  340.3     286.3      54.0       31.3
=====  ==============================  ========  =========  =========  ===========

The split lies at the module buffer (CRPR credit 10.4 ps) for the 81
outputs on the other leaf than the forwarded clock delay, and at the leaf
(16.2 ps) for the 80 on its own leaf. Of the 62 ps window this output took
54.0 ps, which left 9.7 ps of setup and -1.7 ps of hold slack. The leaves'
clock pin slew was 41 ps at SS. The figures of each module, before and
after, are compared in section 3.

The largest items were the unshared leaves, the launch flop, the output
buffer and the forwarded clock delay that had to match them, and the
inverter, whose output rose about 5 ps slower than it fell.

2. Changes
==========

``flow/repair.tcl`` now removes the output buffer of each data output and
places the launch flop's inverter where that buffer stood, so that the
inverter drives the pin. The kit's scan flops have QN alone, so the
inverter cannot go, and sign-off counts it as the port's buffer. The data
path below the leaf is then the flop and the inverter, 80 ps late at SS for
``tx_a_data[65]`` in place of 127.

Each output then chooses its launch flop's threshold (SLVT or LVT) and its
inverter among seven (INVx3 to INVxp67, SLVT or LVT). A master swap
dropped the estimated parasitics of the cell's nets and made a swapped
output look about 10 ps early, so every choice is timed on all outputs at
once after a full estimate. Within each module the latest output is bound
so that the band from the earliest edge to the latest is narrowest, and
each output then takes the choice with the least rise to fall difference
and the shortest path inside that band. Every launch flop came out SLVT.

The forwarded clock's three delay cells are chosen among BUFx2 (SLVT,
LVT) and HB1xp67 to HB4xp67, and its output buffer among BUFx2 and BUFx3
(SLVT, LVT), so that it arrives 7 ps after the latest output at SS. The
cell delays are timed once for each choice, and the combination nearest to
the target is corrected by measurement after each legalization.

``flow/clock.tcl`` hangs each module's launch flops and forwarded clock
delay on eight SLVT BUFx16f leaves of about 20 sinks below the module
buffer, in place of two SLVT BUFx24 leaves of 81. The unshared leaf then
takes 3.9 ps in place of 5.6. One leaf for all 162 sinks is not an option,
since its clock pin slew reached 69 ps at TT (runs/tx_window.rst), over the
60 ps that sign-off allows, and the kit has no stronger buffer.

3. Trials
=========

Trials ran the tree stage where it changed and the repair stage on the
placed database of ``route_third`` (commit ``58a7f5d``), whose transmit
side is that of the present RTL. Each was judged in one-corner sessions.
The table gives the worst setup and hold slack of each module's outputs in
ps.

===========  ====================  ===========  ==============  ==============  ==============  ==============
Trial        Tree                  Parasitics   SS A            SS B            FF A            FF B
===========  ====================  ===========  ==============  ==============  ==============  ==============
0            2 BUFx24 leaves       placement    0.8 / -1.7      2.9 / -1.9      13.8 / 15.8     13.2 / 16.2
1            2 BUFx24 leaves       placement    -0.5 / -16.7    0.4 / -13.4     \-              \-
2            2 BUFx24 leaves       placement    7.9 / 8.0       5.6 / 11.2      14.3 / 22.4     11.8 / 24.2
3            8 BUFx16f leaves      placement    8.0 / 13.0      17.8 / 1.2      \-              \-
3            8 BUFx16f leaves      band route   6.4 / 13.9      14.5 / 1.8      12.3 / 25.8     14.4 / 20.0
3x           16 BUFx16f leaves     placement    9.4 / 8.2       9.4 / 9.4       \-              \-
4            8 BUFx16f leaves      placement    10.6 / 9.9      9.9 / 9.8       15.7 / 22.6     14.4 / 23.7
4            8 BUFx16f leaves      global       10.9 / 6.7      8.9 / 7.9       15.8 / 19.8     13.3 / 23.0
                                   route
4            8 BUFx16f leaves      band route   9.5 / 10.3      10.4 / 6.2      15.4 / 22.2     12.6 / 21.9
                                   of trial 3
===========  ====================  ===========  ==============  ==============  ==============  ==============

Trial 0 is trial 10 of ``tx_window``, the flow before these changes. Trial 1
timed each choice right after its swap, and took slow inverters from figures
about 10 ps early. Trial 2 is the new repair stage on the two-leaf tree.
Trial 3 adds the eight-leaf tree, and its forwarded clock B stalled 8.8 ps
from its lead because the cell choice traded cells back and forth, so trial
4 counts a third of a ps for each changed cell and stops within 1 ps. Trial
3x, with 16 leaves, gave less window than 8 leaves. Trial 4 is the flow as
it now stands. Run again from the tree stage on the same placed database,
with the flow of commit ``451abd8`` and these changes, it gave the same
cells and the same figures at SS, TT and FF. Its repair stage took 16.5
minutes in place of about 5, most of it in the full parasitic estimates that
time each choice.

The figures of each module at SS with placement parasitics are compared
below, before (trial 0) and after (trial 4).

==========================================  =======  =======  =======  =======
Item (SS, ps)                               A        A        B        B
                                            before   after    before   after
==========================================  =======  =======  =======  =======
worst setup slack                           0.8      10.6     2.9      9.9
worst hold slack                            -1.7     9.9      -1.9     9.8
late arrival spread over 161 outputs        8.9      7.3      7.1      7.0
unshared data path, late mean               147.6    108.3    147.4    108.9
unshared forwarded clock path, early mean   136.8    103.4    137.5    103.6
launch flop clock pin slew, worst           41.4     17.8     41.1     17.7
==========================================  =======  =======  =======  =======

Trial 4 at TT reads 14.1 / 18.4 ps on module A and 12.9 / 19.2 ps on
module B with placement parasitics, and 13.7 / 18.3 ps and 12.2 / 16.6 ps
with those of the band route. Its launch flops' clock pin slew is 13.4 ps
at TT.

The band route of trial 3 routed the 6,146 nets whose every pin lies in the
south 14 um of the die, with the tx_clk trunk, after every other net was
removed from a copy of the database. It ended with no DRC violation, and
its extracted parasitics were read over the placement estimate of the full
database. Against the placement estimate it moved single outputs by -5.1
to +1.5 ps on setup (mean -1.0) and by -1.7 to +4.2 ps on hold (mean +0.8).
On the older flow of ``route_third`` its full route moved them by -5.8 to
+4.6 ps on setup. Trial 4 differs from trial 3 only in the forwarded
clocks' cells (their masters, and moves of about 1 um) and in the place of
seven scan buffers on QN, moved by less than 1 um, so the band route's
parasitics of trial 3 were read on the database of trial 4 as well, for the
row marked so above.

For ``tx_a_data[65]`` in trial 4 the items are listed below, as in the
first table. It now takes 34.2 ps of the window, 19.8 ps less than before.

=====  ==============================  ========  =========  =========  ===========
Path   Item                            Late      Early      Taken      Derates
=====  ==============================  ========  =========  =========  ===========
data   wire to leaf                    2.4       1.7        0.7        0.2
data   leaf, BUFx16f SLVT, 20 sinks    25.8      21.9       3.9        2.4
data   wire to launch flop             0.4       0.3        0.1        0.0
data   launch flop, SDFHx1 SLVT        57.2      50.6       6.6        5.4
data   inverter, INVx3 LVT, at pin     21.8      15.6       6.3        1.9
data   wires after the flop            0.6       0.5        0.1        0.1
clock  wire to leaf                    2.2       1.6        0.6        0.2
clock  leaf, BUFx16f SLVT, 20 sinks    25.7      21.8       3.9        2.4
clock  wire to first delay cell        0.6       0.4        0.1        0.0
clock  delay cells, BUFx2, BUFx2, HB2  69.0      59.9       9.1        6.4
clock  output buffer, BUFx3 SLVT       24.3      21.6       2.6        2.3
clock  wires between, to pin           1.0       0.8        0.2        0.1
total                                  230.9     196.7      34.2       21.4
=====  ==============================  ========  =========  =========  ===========

The transmit lane offsets of ``make lane-offsets`` (scripts/own_checks.py)
are listed below, worst over both modules, in ps. The band route's SPEF
alone leaves the nets outside the band without parasitics, so only its
transmit figures are taken.

=========  ==========================  ==========  ==========
Database   Parasitics                  SS          FF
=========  ==========================  ==========  ==========
trial 0    placement                   -17.6       -13.3
trial 4    placement                   -15.6       -10.3
trial 4    band route of trial 3       -18.1       -10.6
=========  ==========================  ==========  ==========

4. Open
=======

No full detailed route has been built with this flow, and the band route
left the rest of the design's nets out, so its wires met less congestion
than a full route. The least margin at SS is 9.8 ps with placement
parasitics, 6.7 ps with those of the global route and 6.2 ps with those of
the band route, against moves of up to 6 ps on single outputs between the
estimates and the routes seen here, but the window of a full route has not
been read.

What remains is mostly in the cells: about 4 ps for each unshared leaf,
6.6 ps for the launch flop, 6.3 ps for the inverter at the pin, whose
output rises about 4 ps slower than it falls, and 12 ps for the forwarded
clock delay and output buffer that match them. The ECO's repair may still
resize the launch flops, since only the inverters and the forwarded clock
cells are kept as they are.
