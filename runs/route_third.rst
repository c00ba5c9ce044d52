=======================================
Third full pass: whole make signoff run
=======================================

1. Run
======

The third pass ran ``SIGNOFF_RECORD=1 make signoff`` on a fresh clone of
commit ``58a7f5d`` (RTL ba9f5d5d2866). Trials of the repair stage ran
beside it on 3 to 6 cores, and a CI dry run during its own checks. It is
the first run of ``make signoff`` to reach its end: the flow to GDS, the
hand-off views, ``signoff run`` whole and the project's own checks. Its
flow carries the ECO that routes every signal net again from its guides (``ab3b1ce``)
and the flow clean-up of ``ae99245``. The steps took:

=================================  ========
Step                               Time (s)
=================================  ========
synthesis                          84
floorplan, scan, power grid        18, 14, 16
global placement, placement        286, 262
tree, repair                       421, 315
route                              4,167
ECO                                4,820
final, GDS, final netlist          148, 36, 10
hand-off views                     816
``signoff run`` (``-j 8``)         1,740
own checks: lanes, clocks, SLVT     259
scan shift, X after reset          152, 92
=================================  ========

2. Routing and ECO
==================

Synthesis through routing gave the same database as ``route_second``:
global routing with 0 overflow and 574,180 um of wire, and detailed routing
to 0 violations in seven iterations (15,395, 1,950, 1,359, 31, 2, 2, 0), in
60 min 26 s this time. The routed database read setup at SS of -31.6 ps on
core_clk (TNS -1,105.9 ps) and hold at FF of -12.5 ps, as before.

The ECO repaired setup at SS to +0.6 ps with 34 cells resized, and hold
with a 4 ps margin (180 buffers), 707 cells new or changed in all. It then
destroyed the wires of every signal net and routed them again from the
guides. The route met no DRT-1231 and ended clean in seven iterations
(68 min 49 s, peak 25.5 GB):

=========  ==========
Iteration  Violations
=========  ==========
0          15,399
1          2,171
2          1,304
3          43
4          17
5          17
6          0
=========  ==========

The ECO's own report on the extracted result, both corners in one session:

.. code-block:: text

   before ECO: setup_ss -31.56 hold_ss 10.78 setup_ff 231.52 hold_ff -12.53
   after ECO:  setup_ss -23.08 hold_ss 15.64 setup_ff 234.07 hold_ff -1.36
     core_clk   u_steer -> u_banks.u_bank_5     -23.1 ps     30
     core_clk   u_steer -> u_banks.u_bank_9     -22.3 ps     47
     tx_clk     u_port_b.u_tx_fifo -> u_port_b  -10.9 ps    134

The repair's +0.6 ps was read on the old wires. Routing every net again
gave the critical nets of ``u_steer`` other wires, and the setup came back
to -23.1 ps at SS. Hold at FF fell from -12.5 to -1.4 ps.

The ECO now repairs setup with a 25 ps margin and hold with 7 ps, which
cover those moves. Its repair alone, run on this pass's routed database,
reached +25.1 ps at SS with 98 cells resized (25 larger, 73 threshold
swaps), against 34 with no margin, and hold then reached +7.0 ps at FF
with what the repair's message counted as 42 buffers, against 180 at 4 ps.
That message undercounts: the database after the repair holds 2,290 new
hold buffers at 7 ps, and 675 at 4 ps (runs/eco_incremental.rst). Its
route and the timing after it have not been run yet.

3. Sign-off
===========

``signoff run signoff/lanner_d2d.toml`` (signoff 1.6d) ended:

.. code-block:: text

   SIGNOFF FAIL lanner_d2d (not signed off): 26 passed; failed: record;
   open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` failed only on its pending row, which the recorded run made
stale: the run wrote ``runs/signoff.csv``, and the row is removed. The
clone had no lock folder beside it, so ``lock`` was not applicable there
(``signoff lock`` passes in the project). Every check but ``slack`` passed:
design, bench, coverage (lines 100%, branches 98.7%), mutants (27 of 30,
19 of 20 in control), gatesim, equiv, rtl, crossings, structure, size,
placement, grid, power (168.8 mW), ir (VDD and VSS 1.50%, 10.5 mV), routing,
drc, lvs, parasitics, corners, electrical, sdc, constrained, exceptions,
clocks (clock pin slew 54.9 ps at TT), macros and goals. ``slack`` failed
only on its pending rows:

.. code-block:: text

   fail setup/func/SS: -0.023081 ns, u_steer.slot_valid[2]$_DFF_PN0_/QN to
     u_banks.u_bank_5.u_macro/wdata_in[35]; 25 of 25994 endpoints miss, by 0.1827 ns in all
   fail output_setup/func/SS: -0.031215 ns, u_port_a.tx_launch_data[5]$_DFFE_PP_/QN
     to tx_a_data[5]; 273 of 979 endpoints miss, by 2.187 ns in all
   fail output_setup/func/TT: -0.014174 ns; 49 of 979 endpoints miss
   fail output_setup/func/FF: -0.004901 ns; 3 of 979 endpoints miss
   fail hold/func/FF: -0.001359 ns, u_port_b.rx_capture_data[38]$_DFF_P_/QN to
     u_port_b.u_rx_fifo.storage[7][38]$_DFFE_PP_/D; 6 of 25854 endpoints miss
   fail hold/shift/FF: -0.001359 ns; 6 of 25897 endpoints miss

The transmit window is that of ``route_second`` (-31.6 ps), since this
flow predates the changes of ``tx_window.rst``.

4. Project checks
=================

The own checks ran on the final database, one corner a session, with
parasitics extracted by the kit's rules (run ``flow_final_58a7f5d``). The
per-lane table of ``doc/lane_offsets.rst`` comes from this run.

==========================================  =============  =============  =======
Figure                                      SS             FF             Limit
==========================================  =============  =============  =======
receive lane offset, worst (ps)             -119.8         -74.6          +/-150
transmit lane offset, worst (ps)            +24.3          -17.2          +/-50
core_clk insertion, max (ps)                311.1          203.9          350
core_clk skew with macros (ps)              74.8           63.0           80
macro mean less flop mean (ps)              -20.4          -17.4          \-
rx_fclk_a, rx_fclk_b skew (ps)              74.9, 60.4     67.0, 51.3     80
rx_fclk_a, rx_fclk_b insertion, max (ps)    196.2, 178.0   137.5, 120.0   350
tx_clk insertion, skew (ps)                 117.6, 27.2    75.1, 27.2     350
SLVT share of logic cells                   2.5%           \-             32%
==========================================  =============  =============  =======

The worst receive lane is lane 13 of module A (bit 104), and the worst
transmit offsets are ``tx_b_valid`` at SS and lane 1 of module B (bit 12)
at FF. The logic cells number 58,437, with 1,483 in SLVT. Scan shift
through all 16 chains (12,743 elements) and the four-state reset check
both pass on the final database. Utilization over the L is 0.640.

The floorplan check, the last step of ``make signoff``, failed on this
database, though it passes on a placed one: it counted the filler and
decap cells into the utilization (0.960), it read each routed net's
bounding box, which OpenROAD now returns as a type that Tcl cannot use, and
it lost the scan chains where hold repair had put buffers between a scan
mux and its flop. The check now leaves out spacer cells, tests each routed
segment against the notch, and follows a scan mux's output through
buffers. On the same final database it then passes (utilization 0.640, no
object in the notch, 16 chains with 12,743 elements). On a copy with one
wire drawn through the notch and one scan input cut, written by
``tests/cases/floorplan_notch_wire.tcl``, it fails with the keep-out and
the broken chain, as it should:

.. code-block:: text

   FAIL  keep-out: 1 objects in the notch, first {wire of notch_probe}
   FAIL  scan: chain 5 breaks after 901 elements
   FAIL  scan: 17 scan flops on no chain
   FLOORPLAN CHECK FAILED (4)

So ``make signoff`` ended with 5 steps passed and 2 failed: sign-off
(record and slack, above) and the floorplan check, before its fix.

5. Open
=======

- Setup at SS (-23.1 ps, 25 endpoints) and hold at FF (-1.4 ps, 6
  endpoints) after the ECO's reroute (section 2). The ECO's new margins
  are the fix, not yet routed.
- The transmit window at SS (-31.2 ps), for which the flow has changed
  since this run (``tx_window.rst``).
- A whole ``make signoff`` on the flow of ``tx_window.rst``, with the
  floorplan check fixed.
