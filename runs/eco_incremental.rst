=========================================================
ECO: route only the changed nets (DRT-1231 and its cause)
=========================================================

1. Question
===========

The ECO (``flow/eco.tcl``) destroyed and routed again every signal net
after its repair, because an incremental detailed route in the second pass
had stopped on DRT-1231 at pins of registers the ECO had not touched. The
full reroute took 69 minutes and 25.5 GB, and moved the timing the ECO had
just repaired (setup at SS +0.6 to -23.1 ps, hold at FF +4 to -1.4 ps). This
record finds the cause of DRT-1231, makes the ECO route only the nets it
changed, and tries it on the routed database of ``route_third``
(``/var/cache/lanner_d2d/pass3/build/flow/route.odb`` and ``route.spef``,
copied to ``/var/cache/lanner_d2d/h_eco``).

2. Cause of DRT-1231 as seen
============================

The second pass's ECO and the third pass's ECO ran the same repair (4 ps
hold margin, 34 cells resized) on the same routed database (the two
``route.odb`` files are byte-identical), and the third pass's ``eco.odb``
holds that ECO's placement. Against it:

- No new, moved or resized cell lies within 3 um in the row, or in the rows
  above and below, of any of the four pins that stopped the second pass
  (``u_release.skid_store[233]/SE``, ``u_port_a.u_tx_fifo.storage[4][43]/D``,
  ``storage[9][79]/SE``, ``u_port_a.u_rx_fifo.storage[1][16]/SE``). Their
  neighbours are the same cells at the same places as in ``route.odb``.
- Their nets (``net13437``, ``tx_flit_a[43]``, ``net12754``, ``net13014``)
  kept their pins; no cell on them changed.
- The preferred access point of every unchanged cell's pin is the same in
  ``route.odb`` (route stage) and ``eco.odb`` (the ECO's router): 0 of
  204,600 signal pins differ.

So the placement candidates (a new cell legalized against the pin,
padding, locking) do not explain it: the unchanged cells were already
locked around ``detailed_placement`` in the second pass.

What the pins share is the kit's scan flop ``SDFHx1``, whose SE and D pins
have shapes on M2 (SE spans the cell on M2, 0.21 to 1.23 um, with M1 legs
at both ends). The route stage's wires meet such pins on the M2 shape, not
always at the preferred access point (the one access point per pin that
the database shows):

.. code-block:: text

   u_release.skid_store[233]/SE  preferred access point M1 (1.215, 0.045) in the cell
     wire of net13437 meets the pin on M2 at x = 0.234 to 0.243
   u_port_a.u_tx_fifo.storage[9][79]/SE (MX)  preferred access point at x = 0.225
     wire of net12754 meets the pin on M2 at x = 1.197 to 1.224
   u_port_a.u_tx_fifo.storage[4][43]/D  preferred access point M2 (0.315, 0.117)
     wire ends on the pin at x = 0.306 and 0.315

Over the whole routed database, 37,165 pins of the 94 master pins with M2
shapes are on routed nets. On 8,421 of them (1,244 nets) the wire meets the
pin more than 0.3 um from its preferred access point, on 5,522 (1,101 nets)
more than 0.6 um.

In an incremental route the detailed router keeps the wires read from the
database and, in each worker and iteration, rebuilds the pins of every net
that kept its wires from the wire ends that lie on pin shapes. It then keeps
only the pin's access points inside the worker's box, and stops with
DRT-1231 when none is there (``FlexDRWorker::initNet_term_helper`` after
``initNets_searchRepair``). A worker boundary between the wire's end and the
access points does that; the worker grid shifts from one iteration to the
next, so each iteration can name other pins. Whether such a pin has other
access points near the wire's end the database does not show
(``dbITerm::getAccessPoints`` is not readable from Tcl); the three SE pins
are met about 1 um, a cell width, from the preferred one. A full reroute
avoids all this because no net keeps a wire from the database.

The second pass's third attempt stopped in its second iteration. Trial 2
(section 4) stopped in its first iteration on ``skid_store[233]/SE``, the
pin that had stopped the second pass first, on the same database with a
different ECO (2,314 cells changed against 707): the error follows the
kept wires and the worker grid, not the ECO's cells.

3. The ECO now
==============

``flow/eco.tcl``:

- Repair as before (setup by sizing and threshold swap, 25 ps; hold, 7 ps)
  and the ECO's own figure printed after it (``after repair``).
- Hold repair legalizes the whole design after inserting its buffers
  (``DPL-0005`` over all 59,272 cells). Unlocked, it moved 2,535 cells no
  repair had touched (first trial: 4,849 cells changed, 8,538 nets to
  route). The cells setup repair left alone are now locked for it; a check
  with every cell locked showed that no existing cell then moves.
- Cells swapped to another threshold in place keep their wires: a cell is
  compared by location, orientation and its master's pin shapes, so the 62
  swaps in place route nothing.
- Only the nets whose pins changed, or that reach a new, moved or resized
  cell, lose their wires; the global route is incremental, as before.
- So do the nets whose wire meets a pin with M2 shapes more than 0.3 um
  (``eco_access_far``) from the pin's preferred access point, the cause of
  DRT-1231 above (section 4 gives the numbers).
- Detailed route on 8 threads, up to 10 iterations. On DRT-1231 the wires of
  the named pins' nets are destroyed and the route runs again, two routes
  in all (three in the dry run); then, as the last resort, every signal net is routed from its
  guides. Each fallback is printed as ``WARNING: FALLBACK ...`` and written
  to ``reports/eco_summary.txt`` (``fallback:`` lines), with
  ``eco_route_mode``, ``eco_route_attempts``, ``eco_nets_routed``,
  ``drt1231_count``, ``drc_violations``, ``eco_route_s``, ``eco_stage_s``
  and ``eco_peak_mb`` (the session's VmHWM).
- ``REPORT_CORNER=ss|ff`` reads ``eco.odb`` and ``eco.spef`` with one
  corner, as ``route.tcl`` and ``final.tcl`` do (``reports/eco_ss.txt``,
  ``eco_ff.txt``).

The repair itself gave, on the third pass's routed database (both corners
in one session, as before):

.. code-block:: text

   before ECO:   setup_ss -31.56 hold_ss 10.78 setup_ff 231.52 hold_ff -12.53
   [INFO RSZ-0051] Resized 98 instances: 25 up, 0 up match, 0 down, 73 VT
   [INFO RSZ-0032] Inserted 42 hold buffers.
   after repair: setup_ss 25.05 hold_ss 15.47 setup_ff 234.25 hold_ff 7.00
   ECO: 2314 cells new, moved or resized, 62 threshold swaps in place,
        4590 of 62326 signal nets to route

RSZ-0032 undercounts: the database holds 2,290 new ``hold*`` buffers after
it (the third pass's ECO at 4 ps reported 180 and left 675). The 7 ps hold
margin with the 25 ps setup margin is what makes the 4,590 nets.

4. Trials
=========

All trials ran ``flow/eco.tcl`` on copies of the third pass's ``route.odb``
and ``route.spef`` in ``/var/cache/lanner_d2d/h_eco``, detailed route on 8
threads. The machine carried other sessions throughout (placement, repair
and tree runs, Verilator builds; load 20 to 31 on 15 cores), so the times
are not comparable with the route stage's 14-thread figures.

- Trial 1, the script without the lock for hold repair: 4,849 cells new,
  moved or resized, 8,538 nets to route. Stopped by hand in the router's
  pin access, once it showed that hold repair had moved cells no repair
  had touched.
- Trial 2, with the lock: 2,314 cells and 4,590 nets. Pin access took
  16 min 30 s (4 min 14 s in the route stage on 14 threads, unloaded).
  The first iteration stopped on DRT-1231, at the pin that also stopped the
  second pass first, a pin 0.98 um from where its kept wire meets it:

  .. code-block:: text

     [INFO DRT-0195] Start 0th optimization iteration.
         Completing 30% with 1641 violations.
         Completing 60% with 2500 violations.
         Completing 80% with 3472 violations.
         elapsed time = 00:34:40, memory = 22781.02 (MB).
     [ERROR DRT-1231] Pin u_release.skid_store\[233\]$_DFF_P_/SE does not have access point
         Completing 90% with 3472 violations.
         elapsed time = 00:39:23, memory = 22842.60 (MB).
     WARNING: FALLBACK after attempt 1: DRT-1231 on u_release.skid_store\[233\]$_DFF_P_/SE;
       wires of net13437 destroyed, routed again
     ECO detailed route, attempt 2 (incremental, 8 threads)

  The fallback ran as written. The second attempt was stopped in its pin
  access at 23:37 UTC, since its route could not end before the machine's
  detailed-route slot closed at 00:00 (session 1 h 09 min, peak 24.2 GB
  resident by ``/usr/bin/time -v``).

The ECO now routes again, before the detailed route, every net whose wire
meets a pin with M2 shapes more than 0.3 um from the pin's preferred access
point: 1,244 nets on this database, which hold 8,421 such pins, three of the
four pins of the second pass (0.98, 1.11 and 0.98 um) and the pin of
trial 2. The fourth pin of the second pass, ``storage[4][43]/D``, is met
9 nm from its preferred access point (a worker boundary can fall between
the two); it is left to the fallback. A 0 um threshold would route 18,289
nets again.

A dry run of the final script with the router stubbed (three DRT-1231 stops
with the pins of the second pass, then success) went through both
fallbacks, the last resort, the extraction stub and the summary:

.. code-block:: text

   ECO: 2314 cells new, moved or resized, 62 threshold swaps in place, 4590 of 62326 signal nets to route
   ECO: 1240 more nets meet a pin over 0.3 um from its access point, routed again too
   ECO detailed route, attempt 1 (incremental, 8 threads)
   WARNING: FALLBACK after attempt 1: DRT-1231 on u_release.skid_store\[233\]$_DFF_P_/SE; wires of net13437 destroyed, routed again
   ...
   WARNING: FALLBACK after attempt 3: DRT-1231 on u_port_a.u_tx_fifo.storage\[4\]\[43\]$_DFFE_PP_/D; LAST RESORT, every signal net routed again from its guides
   ECO detailed route, attempt 4 (full, 8 threads)

   reports/eco_summary.txt:
   eco_cells_changed            2314
   eco_vt_swaps_in_place        62
   eco_nets_off_access          1240
   eco_route_mode               full
   eco_route_attempts           4
   eco_nets_routed              62326
   drt1231_count                4
   repaired_setup_ss_ps         25.1
   repaired_hold_ff_ps          7.0
   fallback: FALLBACK after attempt 1: DRT-1231 on u_release.skid_store\[233\]$_DFF_P_/SE; ...

The repair, placement and net selection took 8 min 44 s and 3.1 GB in
that run. Three of the four stubbed pins' nets (``net13437``,
``net12754``, ``net13014``) are among the 1,244 off-access nets, so with
the real router they would have no wires to stop on.

=======================================  ===============  =============  =============
Figure                                   third pass ECO   trial 2        this ECO
                                         (full reroute)   (stopped)      (not routed)
=======================================  ===============  =============  =============
margins setup / hold (ps)                0 / 4            25 / 7         25 / 7
cells new, moved or resized              707              2,314          2,314
nets routed again                        62,326 (all)     4,590          5,830
DRT-1231                                 0                1              \-
DRC after detailed route                 0 (7 iter.)      3,472 at 90%   \-
                                                          of 0th iter.
route time                               68 min 49 s      pin access     \-
                                         (14 threads)     16.5 min, 0th
                                                          iter. >39 min
peak memory                              25.5 GB          24.2 GB        \-
setup SS / hold FF, ECO's own session    +0.6 / +4.0      +25.1 / +7.0   +25.1 / +7.0
=======================================  ===============  =============  =============

One corner a session (``report_one_corner``, extracted SPEF), worst slack in
ps; the ECO of this record has no routed database, so it has no column:

==========================  ===============  ================
Clock, check                ``route.odb``    third pass ECO
==========================  ===============  ================
core_clk setup SS           -31.6            -23.1
tx_clk setup SS             -11.7            -10.9
core_clk hold FF            -7.7             +0.9
rx_fclk_a hold FF           -10.1            +1.9
rx_fclk_b hold FF           -12.5            -1.4
==========================  ===============  ================

4.1 On the fourth pass's routed database
----------------------------------------

The committed script ran once more on the routed database of
runs/route_fourth.rst (8 threads, otherwise an idle machine). Its repair
reached -3.7 ps of setup at SS rather than the margin, because the worst
path starts at the mesh ready input and sizing alone cannot shorten its
622-bit select, and +7.0 ps of hold at FF:

.. code-block:: text

   before ECO:   setup_ss -23.31 hold_ss -7.65 setup_ff 215.53 hold_ff -23.93
   after repair: setup_ss -3.69 hold_ss 19.90 setup_ff 229.21 hold_ff 7.00
   ECO: 3019 cells new, moved or resized, 24 threshold swaps in place,
        5919 of 65781 signal nets to route

Pin access and the first pass of the detailed route (iteration 0) ran to
their end in about 30 minutes without DRT-1231, leaving 8,735 violations
for the later iterations. The run was still in iteration 1 when this
record was written, so no routed timing or DRC count comes from it.

5. Hold at FF: module B receive capture
=======================================

No hold buffer of the ECO sits before a capture flop. Of the 2,290 new
buffers, none is on a net of an ``rx_a_*`` or ``rx_b_*`` port (those on
ports are on ``mesh_in_*``, ``ring_in_*`` and ``scan_in``), none drives a
capture flop's D, and 186 are driven by a capture flop's QN on the way to
the FIFO storage (10 more lead to a capture flop's SI, on the scan chain).
The third pass's ECO was the same (148 after capture, 2 on SI, none
before). The six endpoints of ``route_third`` at -1.4 ps at FF
(``u_port_b.rx_capture_data[*]`` to ``u_port_b.u_rx_fifo.storage[*][*]/D``)
are capture-to-FIFO paths; the ECO's own session reads hold at FF of
+7.0 ps at worst after repair.

6. Not run
==========

- No incremental detailed route ran to its end, so this ECO has no routed
  database, extraction or one-corner timing yet, and the 25 and 7 ps
  margins were not reduced: with a route that keeps the untouched nets they
  are likely larger than needed (they bring the 2,290 hold buffers and
  most of the 4,590 nets), but that wants the routed timing.
- The routing again of off-access nets was checked on the database (counts
  above) and in the stubbed dry run, not in a detailed route.
- ``make eco`` itself was not run; the script ran as
  ``FLOW_BUILD=... openroad -threads 8 -no_init -exit flow/eco.tcl``.
- Route threads: the committed script keeps 8, the count tried. The ECO's
  first iteration covers the whole die like the route stage's, so its
  memory did not fall (24.2 GB at 8 threads, 25.5 GB for the full reroute
  at 14); 14 threads as in ``route.tcl`` would shorten it on a free machine
  but were not tried with this script.
- The next run of the ECO should read, in ``reports/eco_summary.txt``:
  ``eco_nets_off_access``, ``drt1231_count`` (0 hoped for),
  ``eco_route_attempts`` (1), ``eco_route_s``, ``eco_peak_mb`` and the
  one-corner figures from ``REPORT_CORNER=ss`` and ``ff``.
