===================================================
Release 1.2: four closing runs on the 1.0 footprint
===================================================

1. Run
======

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean clone of
commit ``dd7d312`` (RTL hash 22aab0966f46), beside the locked limits, with
``build/`` on a folder of its own. Against release 1.0 it has
``TX_FIFO_DEPTH`` 12, the 200 ps bound on every FIFO pointer path, the
launch register's restart after a STOP in the RTL, the spare cells, the
frozen footprint, the bench under the late synchronizer model, and the two
flow fixes (``report_stage`` on a clock with no path, GDS without dates).
A first clone of ``704ed65`` was stopped in its clock tree stage when the
review of the changed specification showed that the pointer bound missed
one receive bit (review R31).

The flow's stage times are listed below.

=========  ========  ==========================================================
Stage      Time (s)  Result
=========  ========  ==========================================================
synth      46        43,304 cells, 14,145 flops (42,793 and 13,463 in 1.0)
floorplan  8         200.88 x 133.92 um, notch 66.96 x 54.00, 54.4% over the L
                     (53.4% in 1.0)
scan       9         16 chains
pdn        9
gpl        148
place      179       48,111 cells, 62.2% over the L, 588 spare cells in 42
                     groups, farthest logic cell 19.95 um from a group
tree       280       planned trees
cts        599       repair, 58,797 cells
route      2,088     global route 0 overflow (596,156 um), detailed route 0
                     violations
eco        7,912     2,382 cells new, moved or resized, 68 threshold swaps;
                     DRT-1231 twice, then every signal net routed again,
                     2,370 violations left (section 2)
final      134       61,164 cells, 67.5% over the L before fill
gds        21        no dated record
=========  ========  ==========================================================

The flow took 11,442 s on eight threads, 7,912 s of it in the ECO stage,
against 5,092 s for release 1.0.

2. ECO route
============

The ECO's repair took setup at SS from -12.0 to +25.6 ps and hold at FF
from -9.1 to +7.0 ps on its own estimate, against -25.7 and -3.9 ps before
the ECO of release 1.0. Its incremental route then stopped twice on
DRT-1231, each time in its third iteration and on a register pin of a net
that the ECO had not changed:

.. code-block:: text

   ECO: 2382 cells new, moved or resized, 68 threshold swaps in place, 4744 of 65395 signal nets to route
   ECO: 1380 more nets meet a pin over 0.3 um from its access point, routed again too
   [ERROR DRT-1231] Pin u_port_a.u_rx_fifo.storage\[7\]\[91\]$_DFFE_PP_/D does not have access point
   WARNING: FALLBACK after attempt 1: DRT-1231 on u_port_a.u_rx_fifo.storage\[7\]\[91\]$_DFFE_PP_/D; wires of u_port_a.rx_capture_data\[91\] destroyed, routed again
   [ERROR DRT-1231] Pin u_cutter.u_writer_b.tx_flit\[78\]$_DFFE_PP_/D does not have access point
   WARNING: FALLBACK after attempt 2: DRT-1231 on u_cutter.u_writer_b.tx_flit\[78\]$_DFFE_PP_/D; LAST RESORT, every signal net routed again from its guides

The stage allows two incremental attempts, so the third routed every
signal net again from its guides, as the fourth pass of release 1.0 did
(runs/route_fourth.rst). Release 1.0's closing ECO had met no DRT-1231.
Both pins are the D input of a register, on nets that carry data into
FIFO or flit registers. Whether the stage's off-access test had named
their nets, and why their access points were lost in the third iteration,
was not traced in this run.

The full route ran ten iterations and stopped at 2,370 violations, the
same count from the sixth iteration on. The stage only warns on violations
left, so the flow went on to the GDS:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19993.
   [INFO DRT-0199]   Number of violations = 4470.
   [INFO DRT-0199]   Number of violations = 3826.
   [INFO DRT-0199]   Number of violations = 2370.
   WARNING: 2370 DRC violations left after the ECO route (eco_drc.rpt)
   after ECO: setup_ss 11.343925798712462 hold_ss 11.271525379719094 setup_ff 115.27759302687457 hold_ff 0.030003777240494856

The violations left are listed below by type. Many lie between clock tree
nets and the supply rails on M1 and M2 (for example ``clknet_0__35130_``
against VSS at (8.0, 39.4) um), which the full route of release 1.0's
third pass did not show.

==========================  =====
Type                        Count
==========================  =====
Metal Spacing               1,039
Recheck                     802
Short                       295
Lef58EolKeepOut             188
Lef58SpacingEndOfLine       32
Lef58CutSpacingTable        13
Cut Short                   1
==========================  =====

The first pin of DRT-1231 has the spare group ``a_rx_fifo`` within 2 um
(its tie cell, flop and an AO32 sit in the same rows among the receive
FIFO's storage), and the second has no spare cell within 3 um, so the
spares are not the common cause.

Before the ECO the routed database read -12.0 ps of setup at SS and
-9.1 ps of hold at FF, against -25.7 and -3.9 ps in release 1.0.

3. Sign-off
===========

The command (signoff 1.6d) took 1,424 s and ended:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 48 s
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": scan_mux_435.B1
   PASS  frozen       3 of 3 items passed, 87 s
   FAIL  crossings    10 of 11 items passed, 234 s
           fail unlisted/func: 72 crossings with no [[crossing]] entry: u_port_a.u_tx_fifo.storage[9][130] (core_clk) to u_port_a.tx_started (tx_clk), ...
   PASS  slack        45 of 45 items passed, 611 s
   FAIL  routing      5 of 6 items passed, 796 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: obstruction: and ... u_port_b.rx_fifo_data[90] at 133.889 24.348 um
   PASS  drc          3 of 3 items passed, 1206 s
   SIGNOFF FAIL lanner_d2d (not signed off): 26 passed; failed: structure, crossings, routing; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage (100% of lines,
98.7% of branches), mutants (28 of 30, 19 of 20 in control logic), gatesim,
equivalence with the spares in the netlist, rtl, size, frozen (pins, pin
order and outline against the 1.0 footprint), placement, macros, grid,
power (169.1 mW at TT on the workload), IR drop (VDD 1.63%, VSS 1.54%),
DRC (no marker outside the stock classes), LVS, corners, parasitics,
electrical, clocks (clock pin slew 44.8 ps at TT), sdc, constrained,
exceptions and goals. The worst slack of each class is listed below.

=========================  ==========  ===================================================
Item                       Worst (ps)  Path
=========================  ==========  ===================================================
setup/func/SS              +11.3       ``u_cutter.data_group_a[0]`` to
                                       ``u_cutter.u_writer_a.tx_flit[151]``
output_setup/func/SS       +4.5        ``tx_a_data[130]``
output_hold/func/SS        +10.7       ``tx_a_data[110]``
hold/func/FF               +0.03       ``u_ingress.store_data[510]`` to bank 7's write data
hold/shift/SS, TT          +11.3,      receive FIFO storage to a capture flop's scan input
                           +8.9
setup/func/TT              +84.2       ``u_port_b.u_rx_fifo.wr_gray[1]`` into its first
                                       synchronizer stage, under the 200 ps bound
=========================  ==========  ===================================================

Every path under the 200 ps pointer bound met it in every mode and corner,
since the slack check includes the bound's paths. The three failures are
each at a cause that is now fixed or changed at HEAD, none yet through a
whole run (section 5).

The run's figures were written to ``runs/signoff.csv`` in its own clone
and are not committed, since the run failed. ``signoff run --release`` was
not run on this build.

4. Project checks
=================

``scripts/signoff.sh`` then ran the project's checks on the final
database. All but the clock check passed:

=========================  ==========================================================  ======
Check                      Figure                                                      Result
=========================  ==========================================================  ======
lane offsets, receive      -91.2 ps at SS (``rx_a_data[24]``), -57.8 ps at FF          pass
lane offsets, transmit     -14.4 ps at SS (``tx_b_data[104]``), -9.7 ps at FF          pass
clock insertion at SS      core_clk 320.4, rx_fclk_a 193.4, rx_fclk_b 176.8,           pass
                           tx_clk 122.8 ps
core_clk skew with macros  81.9 ps at SS, 58.9 ps at FF                                fail
rx_fclk_a skew             50.5 ps at SS, 51.5 ps at FF                                pass
rx_fclk_b skew             33.8 ps at SS, 35.2 ps at FF                                pass
SLVT share                 3.3% (2,086 of 63,667 logic cells)                          pass
scan shift                 16 chains, 14,090 elements                                  pass
X after reset              final netlist                                               pass
floorplan check            outline, macro places, pins, chains                         pass
tag stops                  every tag's early stops, planted tracker fault fails        pass
late model in sign-off     11 runs delayed changes                                     pass
late runs                  twelve runs under the model; R26 and R27 cases fail         pass
=========================  ==========================================================  ======

``scripts/signoff.sh`` ended with 8 steps passed and 2 failed (signoff and
own_checks). The core_clk skew was 58.2 ps in release 1.0, whose ECO routed only the
nets it changed. Here the full route of the last resort routed the clock
nets again. The scan shift and the floorplan check passed because they
read the chains that the stitch wrote, which leave out the one element of
section 5. The lane table is doc/lane_offsets_1_2.rst, written by this
run as doc/lane_offsets.rst in its clone and committed under the new name.

5. Causes and changes
=====================

- structure: timing-driven global placement put a buffer between the scan
  mux of ``u_ring.u_restart_ack_sync``'s first stage and its flop. The
  stitch found a reset flop's scan mux only as the direct driver of its D
  pin, so it left that element out of chain 15 (140 elements against 141)
  and the mux's scan input open. From ``0cef194`` the stitch follows
  buffers to the mux and stops on any scan mux left without a chain, and
  the floorplan check fails on such a mux. The new check failed on this
  run's ``gpl.odb`` (``FAIL  scan: scan mux scan_mux_435 has no scan
  input``) and passed on a database rebuilt to global placement with the
  fixed stitch (16 chains, 14,091 elements).
- crossings: release 1.1's configuration listed the crossing from the
  transmit FIFO's kind bits into ``tx_started``, and it was not carried into
  the common configuration when the change moved into the RTL. It is listed
  from ``0cef194``.
- routing: the ECO's full route of the last resort left one violation that
  the sign-off reads. The router's own count was 2,370, many of them
  between clock nets with a non-default rule and the rails, which the
  sign-off's check holds to the LEF's spacing and not to that rule's. From
  ``e4844f9`` the ECO allows four incremental routes before the full one.

6. Not run
==========

- ``signoff run --release`` on this build, since the whole run failed.
- The whole flow with the changes of section 5. They were each checked
  only as described there.
- The cause of the two DRT-1231 stops, beyond the neighbours of the two
  pins.

7. Second closing run, stopped in its ECO route
===============================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean clone of
``18a1cc2`` (the fixes of section 5, and ``signoff/pending`` without the
three rows they close), with ``build/`` on a folder of its own. Its stages
to the routed database took 4,344 s (synth 75, floorplan 14, scan 15, pdn
15, gpl 187, place 217, tree 359, cts 766, route 2,408 s; the machine
carried a ``make ci`` beside it for 21 minutes). Global route had no
overflow (596,146 um) and the detailed route ended with 0 violations.

The ECO repaired setup at SS from -14.8 to +25.3 ps and hold at FF from
-12.1 to +7.0 ps on its own estimate (78 cells resized, 301 hold buffers
reported), and set 5,030 of 65,549 signal nets and 1,379 off-access nets
to be routed again. Its incremental route then stopped on DRT-1231 in the
third iteration of each attempt, the first time on a pin that had also
stopped the first closing run:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cutter.u_writer_b.tx_flit\[78\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin u_port_a.u_rx_fifo.storage\[0\]\[67\]$_DFFE_PP_/D does not have access point
   WARNING: FALLBACK after attempt 1: DRT-1231 on ...; wires of u_cutter.u_writer_b.body\[78\], u_port_a.rx_capture_data\[67\] destroyed, routed again
   [ERROR DRT-1231] Pin u_port_b.u_tx_fifo.storage\[9\]\[23\]$_DFFE_PP_/SI does not have access point
   WARNING: FALLBACK after attempt 2: DRT-1231 on ...; wires of net15588 destroyed, routed again

The run was stopped by hand in its third attempt, once the cause below
was found, since the fourth and last incremental attempt would have been
followed by the full route that failed the first run.

8. Cause of DRT-1231
====================

The same pin in two runs with different netlists showed that the stop
does not come from the ECO's cells. The routed databases of both runs
(``route.odb``) were read with OpenROAD, and the detailed router's source
(``FlexDRWorker::initNets_searchRepair`` and ``initNet_term_helper``) was
read for the rule that raises the error:

- A worker is a box of whole gcells. For a net that keeps its wire, the
  worker finds the net's pins from the wire's segment ends and via origins
  inside its box that lie on a pin shape. It then keeps only the pin's
  access points inside its box, and stops with DRT-1231 if none is left.
- The gcells are 0.570 um wide, with lines at x = 64.980 um and 88.920 um
  among others. The M2 wire of ``tx_flit[78]``'s D pin runs along the
  pin's M2 shape from x = 64.980 to 64.989 um, and the pin's only access
  point is on M1 at x = 65.097. The wires of the receive FIFO registers'
  D pins (``storage[7][91]`` in the first run, ``storage[0][67]`` in the
  second, both at x = 88.614 um) run from x = 88.920 to 88.929 um, where
  the access point is. A worker whose box ends on the line holds the
  wire's end on the pin shape but not the access point.
- Every stop of both runs came in the third iteration of an attempt. The
  router's worker offsets per iteration, and why the route stage's own
  iterations never stop on the same wires, were not read.

This also corrects the reading of runs/eco_incremental.rst section 2,
which took the distance from the access point for the cause: the two D
pins are met 0.009 and 0.108 um from theirs. That record's test also
turned each access point with the cell's orientation, while the database
stores it in the placed cell's frame; a receive FIFO register in MX has
its M2 access point inside its M2 pin shape only without the turn.

From ``bbd6c88`` the ECO also routes again every net whose kept wire has
a point on a gcell line, on one of its pins' shapes, with that pin's
preferred access point on the other side of the line
(``boundary_access_nets`` in ``flow/eco.tcl``). On the second run's routed
database that is 68 nets, 57 of them not among the off-access nets, and
all four stopped pins of the two runs are among them (``tx_flit[78]``,
``storage[7][91]``, ``storage[0][67]`` and ``storage[9][23]/SI``). The
off-access test reads the access point in the placed frame from the same
commit (1,336 nets on that database). Whether the ECO's route then ends
without a stop is shown only by a whole run.

9. Third closing run
====================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean clone of
``bbd6c88`` (the ECO test of section 8), with ``build/`` on a folder of its
own. The second run's ECO ran beside it for its first 18 minutes, and a
``make ci`` on a clean clone of the same commit for 23 minutes.
``scripts/signoff.sh`` took 10,349 s and ended with 8 steps passed and 2
failed (signoff and own_checks).

=========  ========  ==========================================================
Stage      Time (s)  Result
=========  ========  ==========================================================
synth      60        43,304 cells, 14,145 flops
gpl        214
place      211       48,111 cells, 62.2% over the L, 588 spare cells
tree       360
cts        737       58,797 cells
route      2,573     global route 0 overflow (596,146 um), detailed route 0
                     violations
eco        3,486     2,536 cells new, moved or resized, 57 threshold swaps;
                     5,030 changed, 1,334 off-access and 52 gcell-line nets
                     routed again in one incremental attempt, no DRT-1231,
                     0 violations (2,927 s, 25.4 GB)
final      107       61,318 cells, 67.6% over the L before fill
gds        21
=========  ========  ==========================================================

The flow took 7,819 s, the views 404 s and ``signoff run`` 1,477 s. The
ECO's own figures at both corners in one session:

.. code-block:: text

   before ECO: setup_ss -14.84 hold_ss -0.97 setup_ff 116.83 hold_ff -12.08
   after repair: setup_ss 25.28 hold_ss 17.88 setup_ff 116.83 hold_ff 7.00
   ECO: 52 more nets meet a pin on a gcell line away from its access point, routed again too
   after ECO: setup_ss 15.03 hold_ss 17.39 setup_ff 116.72 hold_ff -0.95

Sign-off (signoff 1.6d) ended:

.. code-block:: text

   FAIL  slack        43 of 45 items passed, 414 s
           fail hold/func/FF: -0.000946 ns (at least 0), u_ingress.store_mask[44]$_DFFE_PP_/QN to u_staging.u_bank_9.u_macro/wdata_in[26]; 1 of 28523 endpoints miss, by 0.000946 ns in all
           fail hold/shift/FF: -0.000946 ns (at least 0), u_ingress.store_mask[44]$_DFFE_PP_/QN to u_staging.u_bank_9.u_macro/wdata_in[26]; 1 of 28566 endpoints miss, by 0.000946 ns in all
   SIGNOFF FAIL lanner_d2d (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, among them structure, crossings and routing,
which failed the first run, and frozen against the 1.0 footprint, equiv,
LVS, DRC, IR drop (VDD 1.63%, VSS 1.54%), power (169.2 mW), clocks (clock
pin slew 43.9 ps at TT), coverage (100% of lines, 98.7% of branches) and
mutants (28 of 30, 19 of 20). The worst slack of each other class is listed
below.

=========================  ==========  ===================================================
Item                       Worst (ps)  Path
=========================  ==========  ===================================================
setup/func/SS              +15.0       ``u_cutter.data_group_b[1]`` to
                                       ``u_cutter.u_writer_b.tx_flit[152]``
output_setup/func/SS       +6.1        ``tx_a_data[159]``
output_hold/func/SS        +10.1       ``tx_a_data[110]``
hold/func/SS, TT           +17.4,      receive FIFO storage to a capture flop's scan input;
                           +10.8       bank 0's read data to ``u_steer.write_data[185]``
setup/func/TT              +85.9       ``u_port_b.u_rx_fifo.wr_gray[1]`` into its first
                                       synchronizer stage, under the 200 ps bound
=========================  ==========  ===================================================

The hold miss is one register file write data input. Its path at FF:

.. code-block:: text

   147.30 ^ clkbuf_leaf_62__35177_/Y          (launch clock behind an ICG, 4 buffer levels)
   176.33 ^ u_ingress.store_mask[44]$_DFFE_PP_/QN
   194.08 ^ hold22833/Y (BUFx2_ASAP7_75t_L)
   220.98 v u_staging.u_bank_9.u_macro/wdata_in[26]
   170.74 ^ u_staging.u_bank_9.u_macro/wclk   (capture, behind three delay buffers)
    50.00   library hold time
    -0.95   slack (VIOLATED)

The ECO had repaired it to +7.0 ps on its estimate from global routes,
and the detailed route of its changed nets took 8 ps from it.

The project's checks:

=========================  ==========================================================  ======
Check                      Figure                                                      Result
=========================  ==========================================================  ======
lane offsets, receive      -90.4 ps at SS (``rx_a_data[21]``), -57.3 ps at FF          pass
lane offsets, transmit     -14.6 ps at SS (``tx_a_data[55]``), -9.4 ps at FF           pass
clock insertion at SS      core_clk 320.4, rx_fclk_a 191.9, rx_fclk_b 180.4,           pass
                           tx_clk 122.2 ps
core_clk skew with macros  83.3 ps at SS, 58.8 ps at FF                                fail
rx_fclk_a skew             48.8 ps at SS, 50.5 ps at FF                                pass
rx_fclk_b skew             37.9 ps at SS, 38.3 ps at FF                                pass
SLVT share                 3.3% (2,076 of 63,821 logic cells)                          pass
scan shift                 16 chains, 14,091 elements                                  pass
X after reset              final netlist                                               pass
floorplan check            outline, macro places, pins, chains                         pass
tag stops, late model,     as in section 4                                             pass
late runs
=========================  ==========================================================  ======

The core_clk skew comes from the register file clocks. At SS the earliest
eight core_clk sinks are the write and read clocks of banks 6 to 9
(237.1 to 244.1 ps), while the flops reach 320.4 ps (``u_tracker`` and
``u_link`` at the latest); the 1st percentile of all 10,698 sinks is
259.2 ps. The same spread was in the first run (81.9 ps), so it is the
tree of release 1.2, not the full route, that sets it; it was 58.2 ps in
release 1.0. The lane table is doc/lane_offsets_1_2.rst, written by this
run. It names its commit as ``bbd6c88`` with uncommitted changes: the
clone held only the run's own ``runs/signoff.csv`` and that table by then.
The final netlist has 63,821 logic cells, 11,627 of them hold buffers and
588 spare cells.

``runs/signoff.csv`` is not committed, since the run failed, and
``signoff run --release`` was not run on this build.

10. A second ECO round
======================

From ``5f8ec3e`` the ECO stage runs up to two rounds: the second starts on
the first one's extracted result when a slack still fails, repairs hold
with the same 7 ps margin, repairs setup only where it fails, and routes
its changed nets as the first round does. It was tried on the third run's
``eco.odb`` and ``eco.spef`` alone (a copy of the stage starting at round
2, ``/var/cache/lanner_d2d/h_eco2``):

.. code-block:: text

   before ECO round 2: setup_ss 15.03 hold_ss 17.39 setup_ff 116.72 hold_ff -0.95
   [INFO RSZ-0032] Inserted 154 hold buffers.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   after repair: setup_ss 15.03 hold_ss 17.39 setup_ff 116.72 hold_ff 7.00
   ECO: 177 cells new, moved or resized, 0 threshold swaps in place, 353 of 65726 signal nets to route
   ECO: 1333 more nets meet a pin over 0.3 um from its access point, routed again too
   ECO: 45 more nets meet a pin on a gcell line away from its access point, routed again too
   [INFO DRT-0199]   Number of violations = 0.
   after ECO round 2: setup_ss 16.28 hold_ss 16.90 setup_ff 116.82 hold_ff 3.69

The second round's route took 2,607 s in one attempt, with no DRT-1231
and 0 violations, and the stage 3,184 s (26.1 GB). Beside it ran the
third run's sign-off and own checks, the tree trial of section 11 and a
``make ci``. Its figures are the ECO's own at both corners in one session,
which in the first and third runs equalled sign-off's hold at FF
(+0.03 and -0.95 ps); sign-off did not run on
this database, and the whole flow with two rounds has not run. With a
second round the flow would take about 11,000 s.

11. The register file branches of the tree
==========================================

The tree stage (``flow/clock.tcl``) hangs each pair of register files that
face one channel on a branch buffer fed from a tap of the core_clk tree,
with a target 20 ps (``macro_lead``) before the registers' mean, and then
runs three measured passes: a branch more than half a pad (10 ps) late
moves to an earlier tap, one more than half a pad early gets pad buffers
of an assumed 20 ps each. In release 1.0 the macros ended that stage
between 280.6 and 294.8 ps; in release 1.2 between 259.3 and 315.9 ps, and
the third pass still read 22.3 ps of error and added two pads that no pass
measured.

A trial on the third run's ``place.odb`` (``/var/cache/lanner_d2d/h_tree``,
6 threads) allowed eight passes that end once every branch is within half
a pad. The passes did not converge:

.. code-block:: text

   macro pass 1: target 292.7 ps, worst branch error 57.2 ps, 16 pads added
   macro pass 2: target 292.1 ps, worst branch error 36.6 ps, 0 pads added
   macro pass 3: target 294.3 ps, worst branch error 22.3 ps, 2 pads added
   macro pass 4: target 293.4 ps, worst branch error 53.9 ps, 5 pads added
   macro pass 5: target 293.5 ps, worst branch error 38.9 ps, 3 pads added
   macro pass 6: target 294.7 ps, worst branch error 35.0 ps, 0 pads added
   macro pass 7: target 294.2 ps, worst branch error 52.4 ps, 5 pads added
   macro pass 8: target 294.0 ps, worst branch error 42.1 ps, 0 pads added

The error swings between passes that only move taps and passes that only
add pads, so a tap move or a pad changes a branch by more than the loop
assumes. The change was not kept. Which branches swing, the delay of a
pad as placed, and the arrival of the taps that ``best_tap`` picks were
not read; the skew stays open.

12. Balancing by pads at a kept tap
===================================

The per-branch lines of a second trial on the same ``place.odb``
(``/var/cache/lanner_d2d/h_tree``, 6 threads) showed the cause of the swing.
After pass 1 added 16 pads of an assumed 20 ps, the early branches came out
late by 7 to 37 ps: a pad as placed takes 22 to 30 ps at this stage
(26.7 ps on average), and the pad count was rounded up as well.
The old loop then moved those branches to other taps, whose wire to the
branch it does not count, and the next pass padded them again.

From 262d392 the passes keep the tap chosen first. A branch more than half
a pad early gets pads, a late one has pads taken off (a late branch
without pads still moves to an earlier tap), and each pass counts pads by
the mean delay of the pads already placed. The passes end once every branch
is within half a pad. On the same placement:

.. code-block:: text

   macro pass 1: target 292.7 ps, pad 20.0 ps, worst branch error 57.2 ps, 16 pads added, 0 removed, 0 moved
   macro pass 2: target 292.1 ps, pad 26.7 ps, worst branch error 36.6 ps, 0 pads added, 4 removed, 0 moved
   macro pass 3: target 292.1 ps, pad 27.8 ps, worst branch error 13.2 ps, 0 pads added, 0 removed, 0 moved

   group                        pins      min      max     mean
   core_clk registers          10658    278.3    336.1    312.1
   core_clk macros                40    283.2    306.1    295.1

The macros now end the tree stage inside the registers' span (release 1.0:
280.6 to 294.8 ps; the third run: 259.3 to 315.9 ps). Whether the routed
skew follows is read in the fourth closing run below.

13. Fourth closing run: SIGNOFF PASS
====================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean clone of
``262d392`` (the tree of section 12, with the pending rows taken out), with
``build/`` on a folder of its own and the locked limits beside it. A
``make ci`` on a clean clone of the same commit ran beside it for its first
19 minutes. ``scripts/signoff.sh`` took 11,098 s and ended with 10 steps
passed and none failed.

=========  ========  ==========================================================
Stage      Time (s)  Result
=========  ========  ==========================================================
synth      61        43,304 cells, 14,145 flops
gpl        178
place      232       48,111 cells, 62.2% over the L, 588 spare cells
tree       342       macros 283.2 to 306.1 ps, registers 278.3 to 336.1 ps
                     (three passes, as in section 12)
cts        703       59,093 cells
route      2,543     global route 0 overflow (595,287 um), detailed route 0
                     violations
eco        3,944     2,526 cells new, moved or resized, 61 threshold swaps;
                     5,031 changed, 1,334 off-access and 48 gcell-line nets
                     routed again in one incremental attempt, no DRT-1231,
                     0 violations (47 min, 25.5 GB); no second round needed
final      126       61,600 cells, 67.7% over the L before fill
gds        23
=========  ========  ==========================================================

The flow took 8,193 s, the views 455 s and ``signoff run`` 1,685 s. The
ECO's own figures at both corners in one session:

.. code-block:: text

   before ECO round 1: setup_ss -17.12 hold_ss 1.51 setup_ff 115.61 hold_ff -10.72
   after repair: setup_ss 25.98 hold_ss 12.60 setup_ff 115.61 hold_ff 7.00
   after ECO round 1: setup_ss 4.15 hold_ss 12.73 setup_ff 115.54 hold_ff 3.05

Every slack met after the first round, so the second round did not run.
The detailed route of the changed nets took 21.8 ps of setup at SS and
4.0 ps of hold at FF from the repair. Sign-off (signoff 1.6d) read the
same worst setup and hold as the ECO's estimate:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 658 s
   SIGNOFF PASS lanner_d2d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ==========  ===================================================
Item                       Worst (ps)  Path
=========================  ==========  ===================================================
setup/func/SS              +4.1        ``u_cutter.data_group_a[0]`` to
                                       ``u_cutter.u_writer_a.tx_flit[151]``
hold/func/FF, shift/FF     +3.1        ``u_ingress.store_data[270]`` to register file
                                       bank 4's ``wdata_in[14]``
output_setup/func/SS       +5.4        ``tx_a_data[159]``
output_hold/func/SS        +9.9        ``tx_a_data[61]``
hold/func/SS, TT           +12.7,      receive FIFO storage to a capture flop's scan input;
                           +9.0        bank 8's read data to ``u_steer.write_data[29]``
setup/func/TT              +85.2       ``u_port_b.u_rx_fifo.rd_gray[0]`` into its first
                                       synchronizer stage, under the 200 ps bound
=========================  ==========  ===================================================

The other checks passed: structure, crossings, routing, frozen (pins, pin
order and outline against the 1.0 footprint, 0 changes each), equiv, LVS,
DRC, IR drop (VDD 1.52%, VSS 1.54%), power (169.2 mW), clocks (clock pin
slew 41.2 ps at TT, every port skew item), coverage (100% of lines, 98.7%
of branches) and mutants (28 of 30, 19 of 20).

The project's checks on the final database:

=========================  ==========================================================  ======
Check                      Figure                                                      Result
=========================  ==========================================================  ======
lane offsets, receive      -90.6 ps at SS (``rx_a_data[36]``), -57.2 ps at FF          pass
lane offsets, transmit     -15.1 ps at SS (``tx_a_data[61]``), -9.5 ps at FF           pass
clock insertion at SS      core_clk 315.9, rx_fclk_a 188.8, rx_fclk_b 178.5,           pass
                           tx_clk 121.3 ps
core_clk skew with macros  58.4 ps at SS, 44.8 ps at FF                                pass
rx_fclk_a skew             45.3 ps at SS, 47.4 ps at FF                                pass
rx_fclk_b skew             35.7 ps at SS, 37.6 ps at FF                                pass
SLVT share                 3.2% (2,079 of 64,103 logic cells)                          pass
scan shift                 16 chains, 14,091 elements                                  pass
X after reset              final netlist                                               pass
floorplan check            outline, macro places, pins, chains                         pass
tag stops, late model,     as in section 4                                             pass
late runs
=========================  ==========================================================  ======

The register files now sit 15.5 ps before the flops' mean at SS (13.2 ps
at FF), against the 20 ps that the tree aims for. The same clock check on
the run's ``cts.odb`` (placement estimate) read 57.8 ps of core_clk skew at
SS, and on its ``route.odb`` with ``route.spef`` 57.3 ps. The final netlist
has 64,103 logic cells, 11,914 of them hold buffers (counted by name on
the final database; 11,627 in the third run) and 588 spare cells. The lane
table doc/lane_offsets_1_2.rst and ``runs/signoff.csv`` come from this run;
both name ``262d392`` with uncommitted changes, since the run's record
file was written before the project's checks ran.

14. Release run
===============

On the fourth run's build, in the same clone,
``signoff run signoff/lanner_d2d.toml --release --out build/signoff_release -j 8``
took 27 minutes and ended:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 109 s
   PASS  slack        45 of 45 items passed, 622 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lanner_d2d: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the 21 figures of ``runs/signoff.csv`` as the
whole run had written them, which is the file committed with this record.
Nothing stands in ``signoff/pending``.
