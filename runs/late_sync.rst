====================================================
Late synchronizer resolution in the bench runs (1.2)
====================================================

1. Model
========

The FIFO pointers, the PHY resets into ``core_clk`` and the ring's
handshakes cross their clock domains through the two-flop synchronizer
``sync_2ff``, and the reset releases through ``reset_sync``. In the bench
runs of release 1.2, ``sync_2ff`` is replaced by the model in
``tests/late_sync/sync_2ff_late.sv``, which lets each change of a selected
synchronizer's input reach the first stage at its nominal edge or exactly
one edge late, in order, with probability 0.5. The draw repeats from
``+late_seed`` and the instance path. Without ``+late_sync`` the model
behaves as ``rtl/sync_2ff.v``. The instances are listed below, those of the
ports once for both modules, 15 in all.

=====================================  ========  ===========================
Instance                               Clock     Crossing
=====================================  ========  ===========================
``u_port_?.u_tx_fifo.u_wr_gray_sync``  tx_clk    transmit write pointer
``u_port_?.u_tx_fifo.u_rd_gray_sync``  core_clk  transmit read pointer
``u_port_?.u_rx_fifo.u_wr_gray_sync``  core_clk  receive write pointer
``u_port_?.u_rx_fifo.u_rd_gray_sync``  rx_fclk   receive read pointer
``u_port_?.u_phy_rst_sync``            core_clk  PHY reset, both edges
``u_ring.u_control_sync``              core_clk  CONTROL module enables
``u_ring.u_restart_sync``              core_clk  restart request
``u_ring.u_restart_ack_sync``          ring_clk  restart acknowledge
``u_ring.u_snapshot_flag_sync``        ring_clk  status snapshot flag
``u_ring.u_snapshot_ack_sync``         core_clk  status snapshot acknowledge
=====================================  ========  ===========================

The sign-off command compiles a file of ``[sim] models`` into a bench build
only for a module that the sources use and do not define. With the model
file alone in ``[sim] models``, the bench build's ``models.sv`` did not
include it and no run printed a ``late_sync:`` line, because
``rtl/sync_2ff.v`` defines the module. The file therefore also holds the
zero-delay model of the kit hold buffer ``HB1xp67_ASAP7_75t_L``, which
``clock_delay`` instantiates and no source defines. That cell brings the
file into ``models.sv``, which Verilator reads ahead of the RTL, and of two
modules of one name Verilator keeps the first. Every RTL build of the
sign-off (bench, coverage, mutants) then simulates the model: the bench, 11
of the 12 coverage runs and the mutant runs printed the model's report.
Synthesis reads ``rtl/*.v`` only and never the model. In the flat netlists
there is no ``sync_2ff``, so a gate-level run takes only the buffer from the
file and keeps its synchronizers nominal. A gate-level trial on the
synthesized netlist of the flow build, with ``workload`` once with and once
without the late plusargs, passed from all four starts and printed no
``late_sync:`` line.

The reset synchronizers (``reset_sync``) are not replaced. The bench draws
every reset release at random and sweeps the minimum-length releases over
16 phases, and a late first stage only moves a release to the next edge.
In a trial with a ``reset_sync`` model under the same rule, 6 of the 12
runs failed on the first-cycle check of interface specification 5.3
(``mesh_in_ready still low in the fourth cycle after core_rst_n rose``),
which counts cycles from the edge that takes the release.

2. Runs
=======

The twelve runs of ``design.json`` are listed below, each with its own late
seed. ``rejoin_late`` is one of them, and ``link_errors`` carries the
faults of both modules in one run, which ``link_errors_a`` and
``link_errors_b`` ran apart. Where a run asserts a PHY reset in traffic,
the model leaves the PHY reset synchronizers nominal (section 4.1).

======================================================  ======================  ==========
Run                                                     Model                   Late seed
======================================================  ======================  ==========
``+test=workload +seed=1``                              all 15                  1
``+test=latency +seed=2``                               none                    none
``+test=reset_each +seed=3``                            13, PHY reset nominal   3
``+test=reset_min +seed=4``                             13, PHY reset nominal   4
``+test=module_enable +seed=5 +lag_b=120``              13, PHY reset nominal   5
``+test=link_errors +seed=6``                           all 15                  6
``+test=rejoin_late +seed=13``                          all 15                  13
``+test=far_restart +seed=8 +lag_b=190``                all 15                  8
``+test=skew +seed=9 +skew_b_ps=3300``                  all 15                  9
``+test=egress_stall +seed=10``                         all 15                  10
``+test=ring +seed=11``                                 13, PHY reset nominal   11
``+test=reset_min +seed=12 +skew_b_ps=-5300``           13, PHY reset nominal   12
======================================================  ======================  ==========

The model is selected by ``+late_sync=*`` and ``+late_seed=N``, with
``+late_skip=u_phy_rst_sync`` for the PHY reset synchronizers.
``latency`` keeps the ideal synchronizer because its limit holds only at
nominal resolution (section 4.2). The twelve runs took 5.6 to 7.3 s of
simulation in the sign-off runs.

3. Release 1.1
==============

Release 1.1 equals the 1.2 RTL with ``TX_FIFO_DEPTH`` 10: a copy of
``d7d2060`` with both patches of ECO 1 differs from the 1.2 RTL only in the
four parameter defaults, which ``tests/cases/tx_fifo_depth_10.patch`` sets
back. The runs of section 2 were built on that RTL with the 1.2 testbench.
Every run with the model failed about 1 us after the power-on resets, 954
to 970 link cycles into a module's stream, and ``latency`` passed
(11.349 ns). The first run printed:

.. code-block:: text

   BENCH FAIL 1008.057 ns: module 1: valid low in a link cycle without a STOP before it, 966 link cycles after the first flit of its stream, enabled and out of reset

The failures come from the transmit FIFO (review R26). With only its
pointers late all twelve runs failed this way. The R26 case as found on
1.1, run by ``make late-r26``, printed the same line as before:

.. code-block:: text

   +test=module_enable +seed=5 +lag_b=120 +late_sync=u_tx_fifo.u_wr_gray_sync +late_prob=0.5 +late_seed=1 FAIL     2.66 s  delayed 16743, failure expected
       BENCH FAIL 20789.831 ns: module 1: valid low in a link cycle without a STOP before it, 142 link cycles after the first flit of its stream, enabled and out of reset

With the model on the receive FIFOs, the ring and the PHY reset only, the
runs below failed, and the other nine passed with both rates at 2.500.
Neither failure depends on the transmit depth, and both remain in 1.2
(section 4). The receive write pointer and the PHY reset are the
synchronizers behind them.

============================================  ==============================================================
Run                                           Failure
============================================  ==============================================================
``latency``                                   ``BENCH FAIL 17969.883 ns: release latency 12.288 ns over 11
                                              core_clk cycles plus one rx_fclk cycle``
``reset_each``                                ``%Error: tx_flit_writer.v:192: Assertion failed in
                                              lanner_d2d_tb.dut.u_cutter.u_writer_a``
``reset_min``, both seeds                     the same assertion, at 20,617 and 21,311 ns
============================================  ==============================================================

No fault was found in the receive FIFOs at ``RX_FIFO_DEPTH`` 8, in the
ring handshakes or in the PHY reset release.

4. Findings
===========

4.1 PHY reset ahead of the transmit read pointer
------------------------------------------------

This is review R27.

A PHY reset clears the transmit FIFO's read side at once through
``u_tx_rst``, and its read pointer jumps to zero. That jump and the PHY
reset itself reach ``core_clk`` through two synchronizers, and the write
side relies on both arriving at the same edge. When the PHY reset resolves
one edge late and the pointer does not, the write side computes its level
for one cycle from its old write position against read position zero, so
``tx_free`` exceeds the depth or falls below the pending count, and the
flit writer's slot assertions fire. With the PHY reset synchronizers late
at probability 1 the runs failed, and with the read pointer late as well
they passed. With every synchronizer under the model, 8 of 20 runs with a
PHY reset in traffic failed on 1.2 over four seed sets. With assertions
off the same runs passed, since the module is cleared in the next cycle and
its flits in flight are lost at a PHY reset anyway.

The fix proposed is that the write side keeps its last read position in a
cycle in which the synchronized read position moves backwards, which only
that reset causes. An extra ``core_clk`` stage on the read pointer would
also order the two, but adds 0.94 ns to the slot loop and takes the
margin that depth 12 keeps for late resolution. Until the RTL changes, the
case is a listed run that must fail in ``make late-bench``:

.. code-block:: text

   +test=reset_min +seed=4 +late_sync=* +late_seed=4     FAIL     0.65 s  delayed 0, failure expected
       [27796000] %Error: tx_flit_writer.v:191: Assertion failed in lanner_d2d_tb.dut.u_cutter.u_writer_b: 'assert' failed.

4.2 Release latency
-------------------

The release limit of interface specification 4.8 (11 ``core_clk`` cycles
plus one ``rx_fclk`` cycle, 11.353 ns) is met at the worst phase with no
time to spare, so a late resolution of the receive write pointer adds its
delay to that store. With the model on ``u_rx_fifo.u_wr_gray_sync`` the
worst of 400 stores was 12.288 to 12.290 ns, and with changes late only
within 50 ps of the edge (``+late_window_ps=50``) 11.396 to 11.397 ns. With
every other synchronizer under the model it stayed at 11.349 to 11.351 ns.
No receive depth changes this. The limit stays as the requirements give
it, and the miss is listed as review R28 with the pointer path that the
budget also leaves out (design specification 9.3).

5. Release 1.2
==============

The sign-off front end, ``signoff run signoff/lanner_d2d.toml --only
lock,design,bench,mutants,coverage -j 6``, passed on the working tree with
the runs of section 2 in 340 s. Its figures are listed below.

=================================  ===========  ============================================
Figure                             Limit        Measured
=================================  ===========  ============================================
``tx_link_cycles_per_store``       2.5          2.5 (``workload``, late seed 1)
``rx_link_cycles_per_store``       2.5          2.5 (``workload``, late seed 1)
``release_latency_ns``             11.353       11.349 (``latency``, nominal)
Coverage, lines                    90%          100% (658 of 658)
Coverage, branches                 90%          98.718% (308 of 312)
Mutants, all                       26 of 30     28 of 30
Mutants, control                   14 of 20     19 of 20, 1 proved equivalent
=================================  ===========  ============================================

The lines of ``rtl/sync_2ff.v`` are no longer counted (658 lines against
665 before), since the model stands in for them, and ``sync_2ff`` is kept
free of mutants. The branches not taken are the four of the earlier runs
(restart number wrap and counter saturation in ``link_ctrl``). The three
survivors are those of runs/mutants.rst section 3: the ingress room
constant 63, the first stage of module B's ``tx_clk`` reset synchronizer
stuck at 1, and the inverted shadow load of ``ring_node``. ``workload``
caught 34 mutants, ``egress_stall`` 6, ``far_restart`` 3, and
``reset_each`` and ``ring`` 2 each.

The twelve runs were repeated on the sign-off build with five more sets of
late seeds (100 + run to 500 + run), and once with every selected change
late (``+late_prob=1.0``). All 72 runs passed. Every ``workload`` gave
2.500 for both rates and every ``latency`` 11.349 ns.

6. Listed runs
==============

``make late-r26`` copies the RTL, the testbench and the macro models under
``build/late``, applies ``tests/cases/tx_fifo_depth_10.patch``, builds the
copy without optimization and runs the R26 case of section 3 and the
``workload`` run with every synchronizer late. Both must fail with ``valid
low in a link cycle without a STOP before it``. It took 33 s (30 s of
build). On the 1.2 RTL the same runs pass, and the target reports
``LATE_SYNC FAIL``.

``make late-bench`` runs the twelve runs of ``design.json`` under the
model, each of which must pass and delay some changes, and the listed run
of section 4.1, which must fail on the writer's assertion. It took 155 s
(146 s of build, 8.0 s of runs) and printed ``LATE_SYNC PASS``.

``scripts/late_model_used.sh`` reads the sign-off's own bench logs and
fails unless every run whose plusargs select the model reports delayed
changes, and unless as many such logs exist as ``design.json`` has runs
with the model. It passed on the logs of the front-end run above (11 runs)
and failed on ``tests/cases/late_model_nominal``, a folder with one run log
without the model's report:

.. code-block:: text

   FAIL  run.test=workload,seed=1,late_sync=_,late_seed=1.log: the model delayed no change
   FAIL: 1 run logs with the model, 11 runs select it in design.json

7. Unit benches
===============

``tests/unit/d2d_port_tb.v`` now builds the port at depth 12 and passed in
``tests/unit/run.sh``. ``tests/unit/tx/tx_tb.sv`` stays at depth 10. At
depth 12 its seeds 1 to 3 and its slot case passed, but the planted
stop-gap fault no longer showed at the pins: at every lone selection the
transmit FIFO held three to eight visible entries, against one or two at
depth 10, so the empty slot never reached the launch register.
``tests/unit/tx/run.sh`` passed at depth 10. In this checkout
``tests/unit/run.sh`` failed its ``reset_sync_fault`` step because
``patch`` refuses to write through the ``build`` symbolic link. A copy of
``rtl``, ``sim``, ``scripts`` and ``tests`` outside it passed all nine
steps.

8. Not run
==========

- Gate-level runs of the new set, and the final netlist. The gate-level
  trial of section 1 used the synthesized netlist of the flow build and
  one run.
- The model on the reset synchronizers, beyond the trial of section 1.
- ``tests/bench_selftest/run.sh --bench``. None of its cases names a
  ``link_errors`` run.
- The PHY reset synchronizers under the model in the five runs with a PHY
  reset in traffic, which section 4.1 lists.
