=======================================
Fifth full pass: closure in both modes
=======================================

1. Run
======

``SIGNOFF_RECORD=1 make signoff`` ran from a clean clone of commit
``5f161b7`` (RTL hash 4c3951234cc3), beside the locked limits, with
``build/`` on a folder of its own. Against the fourth pass
(runs/route_fourth.rst) it has four changes, each made at the cause of a
miss there:

- the two egress holding registers of ``rx_release`` (design review
  R22 to R24), so that ``mesh_out_ready`` no longer selects the load of the
  622 data bits,
- the hold repair of shift mode at the tree stage and in the ECO,
- the receive trees' SLVT gates, 20-flop storage leaves and capture pad,
  and the 20 ps macro lead (runs/tree_receive.rst),
- the transmit launch structure of runs/tx_window2.rst and the ECO that
  routes only the nets that it changed (runs/eco_incremental.rst), both
  committed before the fourth pass's record but first routed here.

The flow's stage times are listed below.

=========  ========  ==========================================================
Stage      Time (s)  Result
=========  ========  ==========================================================
synth      45        42,793 cells, 13,463 flops
floorplan  10        200.88 x 133.92 um, notch 66.96 x 54.00, 53.4% over the L
scan       10        16 chains
pdn        10
gpl        160
place      139       46,996 cells, 60.7% over the L
tree       251       planned trees
cts        516       repair, 57,575 cells; shift hold pass 740 buffers
route      1,696     global route 0 overflow (579,512 um), detailed route 0
                     violations after 7 iterations
eco        2,542     2,364 cells new, moved or resized, 55 threshold swaps in
                     place, 6,034 of 64,664 signal nets routed again, no
                     DRT-1231, 0 violations, peak 25.0 GB
final      86        59,929 cells, 65.9% over the L before fill
gds        13
=========  ========  ==========================================================

The flow took 5,483 s on eight threads.

2. ECO
======

The ECO's route is incremental for the first time to its end. Repair took
setup at SS from -25.7 to +25.1 ps and hold at FF from -3.9 to +7.0 ps on
its own estimate (route SPEF on untouched nets, global routes on the rest),
and hold in shift mode, read first at -3.9 ps at FF, is repaired in the
same pass. The detailed route started from the kept wires and reported:

.. code-block:: text

   ECO: 2364 cells new, moved or resized, 55 threshold swaps in place, 4734 of 64664 signal nets to route
   ECO: 1300 more nets meet a pin over 0.3 um from its access point, routed again too
   ECO detailed route, attempt 1 (incremental, 8 threads)
   [INFO DRT-0199]   Number of violations = 7487.
   [INFO DRT-0199]   Number of violations = 1078.
   [INFO DRT-0199]   Number of violations = 879.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.

After extraction the final database read +11.3 ps of setup at SS and
+2.1 ps of hold at FF in the flow's session, against +12.2 ps and +2.1 ps
at sign-off. The ECO kept what it had repaired, where the fourth pass's
full reroute had moved setup by 23 ps. Its margins stay at 25 ps and 7 ps.

3. Sign-off
===========

The command (signoff 1.6d) passed every timing item in both modes at SS,
TT and FF. The worst of each class is listed below.

=========================  =============  ===================================================
Item                       Worst (ps)     Path
=========================  =============  ===================================================
setup/func/SS              +12.2          ``u_link.store_valid_a`` to ``u_steer.slot_payload``
output_setup/func/SS       +8.1           ``tx_a_data[155]``
output_hold/func/SS        +5.2           ``tx_b_data[76]``
output_setup/func/TT, FF   +11.5, +12.6   ``tx_b_data[4]``, ``tx_b_data[155]``
output_hold/func/TT, FF    +15.3, +20.9   ``tx_b_data[76]``
hold/func/FF               +2.1           ``u_steer.write_data[79]`` to bank 9's write data
hold/shift/SS, TT, FF      +15.9, +10.0,  receive FIFO storage to capture scan input, and the
                           +2.1           FF path above
clock pin slew, TT         51.4           ``u_port_a.rx_capture_data[97]``, 0 of 13,463 over 60
=========================  =============  ===================================================

The table below compares the misses of the fourth pass with this one.

=================================  ==================  ==================
Figure                             route_fourth        route_fifth
=================================  ==================  ==================
setup, func, SS                    -15.6 ps            +12.2 ps
transmit window, SS setup / hold   -17.1 / -8.9 ps     +8.1 / +5.2 ps
hold, func, FF                     -0.4 ps             +2.1 ps
hold, shift                        -7.0 ps             +2.1 ps
clock pin slew, TT                 82.0 ps             51.4 ps
core_clk skew with macros, SS      84.4 ps             58.2 ps
rx_fclk_a skew, SS / FF            91.1 / 81.4 ps      47.9 / 51.8 ps
receive lane offset, SS / FF       -117.6 / -73.1 ps   -94.1 / -58.8 ps
transmit lane offset, SS / FF      -26.4 / -23.4 ps    -19.6 / -11.8 ps
Liberty against block timing       2.2 ps              0.40 ps
hold buffers in the final netlist  12,020              11,410
final logic cells                  63,507              62,390
=================================  ==================  ==================

The verdict line read:

.. code-block:: text

   FAIL  slack        45 of 49 items passed, 120 s
           fail pending/setup/func/SS: nothing fails under the pending row lanner_d2d:slack:setup/func/SS: remove the row
   FAIL  clocks       34 of 35 items passed, 857 s
           fail pending/slew/*: nothing fails under the pending row lanner_d2d:clocks:slew/*: remove the row
   SIGNOFF FAIL lanner_d2d (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failed item is a pending row under which nothing failed any longer.
Every other check passed: lock, design, bench, coverage (100% of lines,
98.7% of branches), mutants (27 of 30, 19 of 20 in control logic),
gatesim, equivalence, rtl, crossings, size, structure, placement, macros,
grid, routing, power (168.8 mW at TT on the workload), IR drop (VDD 1.48%,
VSS 1.49%), DRC, LVS, corners, parasitics, electrical, sdc, constrained,
exceptions and goals. The rows were removed in ``94fb1b3`` and the whole
run was repeated from a clean clone of that commit (section 6).

4. Project checks
=================

The project's own checks on the final database passed:

=========================  ==========================================================  ======
Check                      Figure                                                      Result
=========================  ==========================================================  ======
lane offsets, receive      -94.1 ps at SS, -58.8 ps at FF (``rx_a_data[6]``)           pass
lane offsets, transmit     -19.6 ps at SS, -11.8 ps at FF (``tx_b_data[96]``)          pass
clock insertion at SS      core_clk 309.1, rx_fclk_a 194.3, rx_fclk_b 164.5,           pass
                           tx_clk 123.8 ps
core_clk skew with macros  58.2 ps at SS, 42.1 ps at FF                                pass
rx_fclk_a skew             47.9 ps at SS, 51.8 ps at FF                                pass
rx_fclk_b skew             23.2 ps at SS, 26.3 ps at FF                                pass
SLVT share                 3.2% (2,014 of 62,390 logic cells)                          pass
=========================  ==========================================================  ======

The macros' mean clock arrival runs 19.0 ps ahead of the flops' at SS and
14.9 ps at FF.

5. Views
========

``make views`` built every view and failed only its Liberty comparison,
on ``tx_b_data[12]`` (3.7 ps at SS). The comparison had read the model's
tables at the outside load alone; the cause and the fix are in
runs/views_check.rst (3.1). Run again with the fix on the same views,
every sampled arc agreed within 0.40 ps.

6. Closing run
==============

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran again from a clean
clone of commit ``94fb1b3``, which differs from ``5f161b7`` in the removed
pending rows, the view comparison's fix and records, none of them an input
of a flow stage. Every stage's report equalled the first run's (stage times
aside), and the final database has the same SHA-256
(``2229d88c0370a9c4``), so sections 2 to 4 hold for this run as well. The
flow took 5,632 s and the views 301 s, with the Liberty comparison passing
at 0.40 ps.

The command (signoff 1.6d) took 1,056 s and printed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 136 s
   PASS  clocks       34 of 34 items passed, 898 s
   PASS  mutants      2 of 2 items passed, 1048 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lanner_d2d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``scripts/signoff.sh`` then ran the project's checks on the final database,
and each passed: the lane table, clock insertion and skew and the SLVT
share (161 s, doc/lane_offsets.rst written from this database), scan shift
through all 16 chains (13,451 elements, 91 s of simulation), X after reset
on the final netlist, and the floorplan check. ``runs/signoff.csv`` holds
this run's figures.

On the same build, ``signoff run signoff/lanner_d2d.toml --release``, with
the figures just recorded, printed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 131 s
   PASS  clocks       34 of 34 items passed, 832 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lanner_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took about 20 minutes. Its record check compared the 21
recorded figures with ``runs/signoff.csv`` as the closing run wrote it.

7. Not run or not judged
========================

- The ECO's margins (25 ps setup, 7 ps hold) were kept from the full
  reroute. The incremental route moved setup by about 14 ps here (+25.1 ps
  estimated, +11.3 ps extracted), so a smaller setup margin might still
  hold, but none was tried.
- No chip-level session has read the views; runs/views_check.rst lists what
  the view checks cover.
- The register files' timing, power and drop rest on their typical-only
  views and are estimates.
