=========================================
Hold buffers of release 1.2, by cause
=========================================

1. Run
======

``make hold-table HOLD_BUILD=<build>/flow`` classified every hold buffer of
the final database of release 1.2's fourth closing run (commit ``262d392``,
runs/release_1_2.rst section 13). The script (scripts/hold_buffers.tcl)
reads the final, ECO, route and cts databases, the cts and ECO logs and the
final SPEF, and times the clock pins at FF alone in func mode. It ran in
50 s. With ``HOLD_EDIT=tests/cases/hold_unclassified.tcl``, which adds a
buffer that drives nothing, it stopped as it must::

    Error: hold_buffers.tcl, 482 cannot classify hold999999: output net hold999999_out has no load

Release 1.2 has no record of the passes, so the stage of a buffer comes
from the databases. The tree stage's two passes are split at the count of
its first ``RSZ-0032`` line (8,685 of 9,407 buffers), since the buffers'
names carry one counter. The ECO ran one round.

2. Buffers by class and stage
=============================

The final netlist holds 11,914 hold buffers, all ``BUFx2_ASAP7_75t_L``,
with 868.5 um2 of the 10,003.0 um2 of standard cell area. They are listed
below by the endpoint that they pad and the pass that inserted them.

================  =========  ==========  =====  ======  =========
Class             Tree func  Tree shift  ECO 1  Total   Area um2
================  =========  ==========  =====  ======  =========
Chain hop         5,474      2           2,119  7,595   553.7
Functional data   1,006      20          116    1,142   83.3
Register file     2,205      0           232    2,437   177.7
Receive capture   0          700         40     740     54.0
Total             8,685      722         2,507  11,914  868.5
================  =========  ==========  =====  ======  =========

The chain hops are split below by where the launch and capture flops hang
on the tree: on one leaf buffer, on different leaves under one clock gate,
or under different gates or branches.

=================  =====  ======  =======  ========================================
Relation           Hops   Padded  Buffers  Capture minus launch at FF, padded (ps)
=================  =====  ======  =======  ========================================
One leaf           3,058  0       0        none
One gate           1,104  23      15       1.1 to 12.3, median 2.6
Gates or branches  9,929  6,664   7,580    -15.6 to 28.2, median 0.4
=================  =====  ======  =======  ========================================

3. Causes
=========

Chain hops. No hop on one leaf needed a buffer, and two thirds of the hops
between branches did, though their clock arrivals differ by 0.4 ps at the
median. The cause is the 5% derates on the part of the clock path that the
two flops do not share. The chains were stitched by placement before the
tree was built, so neighbours often hang on branches that split at the
root. One such hop on the 1.2 tree stage database, with placement
estimates at FF::

    165.01 ^ u_port_b.u_tx_fifo.storage[8][98]$_DFFE_PP_/CLK   (clkbuf_1_0__f_core_clk branch)
    194.46 v u_port_b.u_tx_fifo.storage[6][97]$_DFFE_PP_/SI
    191.94 ^ u_port_b.u_tx_fifo.storage[6][97]$_DFFE_PP_/CLK   (clkbuf_1_1__f_core_clk branch)
      8.00   clock uncertainty
     -5.21   clock reconvergence pessimism
      4.96   library hold time
     -5.22   slack (VIOLATED)

Both flops are clocked at about 178 ps, but the early launch and late
capture paths differ by 27 ps, against 29.4 ps from clock to QN.

Register file inputs. The macros need 50 ps of hold, and their branch ends
15.5 ps before the flops' mean (runs/release_1_2.rst section 12). A write
input needs about 20 ps of delay, which took two or three ``BUFx2`` cells of
about 13 ps each at FF.

Receive capture. Shift mode times the receive inputs from the mean clock
arrival with no minimum delay. The reference register is itself a capture
flop (``rx_capture_data[140]`` on module A), and two capture flops share
only the root of their tree. The path from the pin through one ``BUFx2`` is
about 14 ps, against the hold time, the 8 ps uncertainty and the derates of
two branches. Every one of the 322 receive inputs was padded.

Functional data and the ECO. The ECO's 7 ps margin added 2,507 buffers,
most of them again on chain hops between branches, whose slack the route
moved by a few ps.

4. Fixes taken into release 1.3
===============================

- The cts stage stitches the chains again on the built tree, in depth-first
  order of the tree, with each net's branches in falling order of mean
  arrival (doc/spec.rst section 8).
- Hold repair uses the kit's ``HB1xp67`` to ``HB4xp67`` cells, which it
  chooses by delay per area: ``HB4xp67`` gives 31 to 37 ps at FF for
  0.102 um2, against 12 to 15 ps for 0.073 um2 from ``BUFx2``.
- The receive inputs' own port buffers become ``HB3xp67`` cells.
