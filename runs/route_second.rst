============================================
Second full pass: clean checkout to sign-off
============================================

1. Changes
==========

The second pass started ``make signoff`` on a fresh clone of commit
``6553bf4`` (RTL ba9f5d5d2866), with ``SIGNOFF_RECORD=1``. While the route
ran, the clone was moved forward to ``802bffb``, which changed
``flow/eco.tcl`` (the ECO's hold margin, before that stage began), the bench
and documents, none of which the earlier stages read. The stages took 124 s
(synthesis), 30, 20 and 23 s (floorplan, scan, grid), 511 s (global
placement), 469 s (placement), 609 s (tree), 435 s (repair) and 4,705 s
(route). The pass carries these changes against ``route_first``, each
decided on trials listed in section 2:

- Power grid: M8 and M9 straps at a pitch of 10.8 um, and one M7 strap of
  each net over every macro (``ir_grid.rst``).
- Receive trees: the storage leaves are BUFx16f in SLVT.
- core_clk tree: registers that the tree builder left on an upper level of
  a gated tree move to the nearest leaf below.
- Repair at the tree stage and in the ECO: scan enable and scan mode are
  left free, so that the shift paths through the scan muxes are repaired.
  Each transmit launch flop's scan load gets its own buffer.
- ECO: setup repair by sizing and threshold swap only, hold repair, and
  detailed routing with the retry on DRT-1231.
- Detailed routing may run to eleven iterations, the ECO's too.

2. Trials
=========

The tree trials ran the tree stage on the placed database of ``route_first``
and read the tree figures at SS from placement parasitics
(``tree.txt``). Each span is the latest less the earliest register.

========================================  =============  =============  =============
Tree                                      core_clk       rx_fclk_a      rx_fclk_b
========================================  =============  =============  =============
as in ``route_first``                     253.4-323.5    122.1-202.5    120.1-178.1
storage leaves of 20, eight to a gate     253.4-323.5    122.1-206.3    120.0-186.2
storage leaves BUFx16f SLVT               253.4-323.5    122.1-191.8    120.1-169.6
and registers moved to a leaf             261.0-323.5    122.1-191.8    120.1-169.6
========================================  =============  =============  =============

Smaller leaves put one more load on each gate and made the storage later, so
they were dropped. Two registers were moved to a leaf, one of them
``u_banks.u_bank_6.read_data[57]``, which had been the earliest register of
the routed ``route_first`` database at 221.1 ps (SS) while every other came
at 240 ps or later.

The repair stage then ran on that tree. Setup at SS went from -96.2 ps to
+1.1 ps (144 cells resized, 37 buffers removed, 11 inserted), and hold
repair inserted 7,124 buffers for 5,873 endpoints, against 7,053 in
``route_first`` with the scan enable held low. 321 launch flops had their
scan load buffered and four were made x2.

The ECO was tried on the routed database of ``route_first``. Setup at SS
went from -35.2 ps to +0.1 ps with 36 cells resized (29 threshold swaps, 7
larger), and hold repair inserted 648 buffers. Detailed routing stopped once
on DRT-1231 at ``u_cutter.u_writer_a.tx_flit[154]`` (SE), and the retry
destroyed that net's wires and routed on. The trial was stopped in its
second iteration, 4,839 violations, to free the machine for this pass.

3. Routing
==========

Global routing met every layer with 0 overflow and 574,180 um of wire.
M7 lost 11.8% of its tracks to the supply straps, with the new straps over
the macros. Detailed routing on 14 threads ran to a clean database in seven
iterations (68 min 32 s, peak 25.7 GB):

=========  ==========  ==========
Iteration  Violations  Time
=========  ==========  ==========
0          15,395      20 min 00 s
1          1,950       26 min 31 s
2          1,359       14 min 28 s
3          31          5 min 51 s
4          2           36 s
5          2           4 s
6          0           55 s
=========  ==========  ==========

The routed database read, with both corners in one session and the
extracted parasitics, setup at SS of -31.6 ps on core_clk (TNS -1,105.9 ps)
and -11.7 ps on tx_clk, and hold at FF of -7.7 ps on core_clk, -10.1 ps on
rx_fclk_a and -12.5 ps on rx_fclk_b.

4. ECO
======

The ECO on the routed database repaired setup at SS from -31.6 ps to
+0.6 ps with 34 cells resized (23 threshold swaps, 11 larger), and hold with
a 4 ps margin, which added 673 cells. 1,410 nets were routed again. The
detailed route stopped on DRT-1231 three times, and the stage gave up
after its third attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin u_release.skid_store\[233\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_port_a.u_tx_fifo.storage\[4\]\[43\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin u_port_a.u_tx_fifo.storage\[9\]\[79\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_port_a.u_rx_fifo.storage\[1\]\[16\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 197 ECO detailed route, attempt 3: DRT-1231

Each time the stage destroyed the named net's wires and started the route
again from its first iteration, which took 16 to 18 minutes, against 20
minutes for the first iteration of the whole route. The attempts reached
3,583 and then 2,128 violations, and 4,061 and then 2,602, before they
stopped. The pins are those of registers that the ECO neither added nor
moved. The likely cause, not yet checked against the placement, is a new
or resized cell beside each of them that takes its access points while its
net keeps its wires, so that the router meets them one at a time. The
planned fix routes again every net on the pins of the cells beside a new or
changed cell before the first iteration, so that their access is computed
afresh.

With the ECO failed, ``make gds`` stopped, and ``scripts/signoff.sh`` went
on to ``make views``, which started the ECO once more. The pass was stopped
there, so ``make signoff`` produced no final database, GDS, views or
sign-off verdict. ``scripts/signoff.sh`` now ends the run after a failed
flow step.

The ECO now destroys the wires of every signal net after its incremental
global route, so that the detailed route starts afresh from the guides, as
the route stage does, and meets no stale pin access. A trial of it on the
routed database of this pass repaired as before (34 cells resized, 707
cells new or changed) and ran two iterations of the full route, 15,399 and
then 2,171 violations, as the route stage did, with no DRT-1231. It had not
finished when this record was written, so the ECO's routed result,
extraction and timing are still to be seen.

5. Sign-off of the routed database
==================================

To judge the new grid, trees and routing without the ECO, the final stage
was run on the routed database with ``FINAL_FROM=route`` in a second
checkout of ``802bffb``, with the GDS, and ``signoff run`` with ``--only
grid,routing,power,ir,lvs,clocks,slack`` (``-j 6``). Its database has no
ECO, so its setup and hold are those of the routed database. It ended:

.. code-block:: text

   SIGNOFF FAIL lanner_d2d (not signed off): 2 passed; failed: routing, ir,
   lvs, slack, clocks

Of the five, only slack failed on a figure. The other four failed only on
rows of ``signoff/pending`` under which nothing failed any more, which have
since been removed. The results are listed below, where clean means that
the check failed on nothing but such a row.

=========  ======  ========================================================
Check      Result  Figure
=========  ======  ========================================================
grid       pass    7 of 7
routing    clean   no rule violation, open or short; fails only on the
                   stale pending row
lvs        clean   no short or open; fails only on the stale pending row
power      pass    7 of 7, 168.7 mW in the workload
ir         clean   VDD 1.50% (10.5 mV), VSS 1.50%, limit 3%; fails only on
                   the stale pending row
slack      fail    setup func SS -31.6 ps (121 endpoints, ``u_steer`` to
                   register file inputs); transmit window SS -31.6 ps
                   (``tx_a_data[5]``, 274 of 979), TT -14.4 ps, FF -5.1 ps;
                   hold func and shift FF -12.5 ps (376 and 377 endpoints,
                   receive capture to FIFO storage), TT -0.8 ps (2)
clocks     clean   34 of 35, clock pin slew within 60 ps at TT; fails only
                   on the stale pending row
=========  ======  ========================================================

.. code-block:: text

   FAIL  slack        37 of 46 items passed, 537 s
     fail setup/func/SS: -0.031565 ns (at least 0),
       u_steer.slot_valid[0]$_DFF_PN0_/QN to u_banks.u_bank_1.u_macro/wdata_in[52];
       121 of 25994 endpoints miss, by 0.7112 ns in all
     fail output_setup/func/SS: -0.031642 ns (at least 0),
       u_port_a.tx_launch_data[5]$_DFFE_PP_/QN to tx_a_data[5];
       274 of 979 endpoints miss, by 2.317 ns in all
     fail hold/func/FF: -0.012529 ns (at least 0),
       u_port_b.rx_capture_data[15]$_DFF_P_/QN to u_port_b.u_rx_fifo.storage[6][15]$_DFFE_PP_/D;
       376 of 25854 endpoints miss, by 0.9043 ns in all

The setup and hold misses are those that the ECO repairs in its own
session. The transmit window is not repaired by the ECO, since its slack is
false in a two-corner session. The launch flops no longer carry their scan
wire, and the worst output moved from 48.3 ps to 31.6 ps outside the window
at SS. The data still lags its clock at SS: the own check reads +24.5 ps
before uncertainty and OCV, against the aim of about -10 ps.

6. Project checks
=================

The project's own checks ran on the same database (``make own-checks``, run
``interim_route``), one corner a session, with parasitics extracted by the
kit's rules. The per-lane table of ``doc/lane_offsets.rst`` comes from
this run.

==========================================  =============  =============  =======
Figure                                      SS             FF             Limit
==========================================  =============  =============  =======
receive lane offset, worst (ps)             -119.7         -74.6          +/-150
transmit lane offset, worst (ps)            +24.5          -16.7          +/-50
core_clk insertion, max (ps)                310.8          203.6          350
core_clk skew with macros (ps)              74.5           62.8           80
macro mean less flop mean (ps)              -20.3          -17.3          \-
rx_fclk_a, rx_fclk_b skew (ps)              74.6, 59.4     67.1, 51.3     80
rx_fclk_a, rx_fclk_b insertion, max (ps)    195.9, 177.3   137.4, 120.1   350
tx_clk insertion, skew (ps)                 117.4, 27.1    75.0, 27.1     350
SLVT share of logic cells                   2.5%           \-             32%
==========================================  =============  =============  =======

The logic cells number 57,762, with 1,465 in SLVT. Scan shift through all
16 chains (12,743 elements, 137 s) and the four-state reset check (82 s)
both pass on the same database. Against ``route_first``,
core_clk skew fell from 86.6 to 74.5 ps and rx_fclk_a skew from 87.2 to
74.6 ps at SS, so both now meet 80 ps.

7. Open
=======

- The ECO route (DRT-1231, section 4), and with it ``make signoff`` from a
  clean checkout to its end.
- The transmit window at SS (-31.6 ps): the forwarded clock needs about
  30 ps more delay at SS, which a third trim buffer would give, with the
  FF hold side (own check -16.7 ps) to be watched.
- ``runs/signoff.csv``, which the whole run with ``--record`` writes.

8. Flow clean-up after the pass
===============================

After the pass, the one-corner timing report moved from ``route.tcl`` and
``final.tcl`` into ``report.tcl``, the global routing layer adjustments
from ``route.tcl`` and ``eco.tcl`` into ``setup.tcl``, the tree walks of
``clock.tcl`` now share one procedure, and the unused ``hold_margin`` left
``setup.tcl``. The one-corner sessions of ``route.tcl`` (SS) and
``final.tcl`` (FF) gave the tables of this pass's databases, and the tree
stage on the placed database of ``route_first`` gave the same tree figures
and moved the same two registers as before. Because ``setup.tcl`` changed,
the next ``make`` runs every stage again from synthesis.
