=====================
Bench mutant runs
=====================

1. Runs
=======

The sign-off mutation check was run twice on clean clones of the
repository, through ``make ci``, and a third time alone with
``signoff run signoff/lanner_d2d.toml --only mutants -j 4`` on the RTL of
``82206db`` (the bank write registers and registered queue grants of
``rx_steer``) with the testbench of section 4, after
``--only lock,design,bench`` had passed on the same files. The draw depends
on the RTL text, so each run drew again after the RTL changes before it.
The runs are listed below.

==========================  ============  ============  =================
Tree                        All (bar 26)  Control       Verdict
==========================  ============  ============  =================
before the new checks       25 of 30      passed        mutants failed
``a3ab05b``                 27 of 30      passed        mutants passed
``82206db`` RTL             27 of 30      19 of 20      mutants passed
==========================  ============  ============  =================

The first run printed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 380 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The third run printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 542 s
           all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

In the third run ``workload`` caught 35 mutants, ``ring`` 5, and
``reset_each``, ``egress_stall`` and ``far_restart`` 2 each. The equivalent
one is the read enable of ``u_banks.u_bank_6`` stuck at 1.

2. Survivors of the first run
=============================

Each survivor of the first run was given a check from the interface
specification where one exists. The table below gives the outcome.

====================================================  ==========================================================
Survivor                                              Outcome
====================================================  ==========================================================
``link_ctrl`` far number valid stuck at 1             caught: ``reset_each`` now holds the far die silent after a
                                                      core reset and requires echo valid 0 (interface 4.4)
``tx_ingress`` room constant 63 read as 31            survives: ready then dips for one cycle after each store
                                                      at 31 or more kept, but staging still fills to exactly 64
                                                      and the rate stays above the specification's; no rule of
                                                      the specification is broken
``reset_sync`` of module B's tx_clk reset, first      survives: the reset is released one edge early, and the
stage stuck at 1                                      first flit still comes through the core path, so nothing
                                                      differs at the ports
``rx_steer`` module B's DATA3 request in one slot     survives: module B reaches that slot of the conflict queue
of the conflict queue                                 only with three or more flits waiting, which the strict
                                                      alternation of 4.2 makes unreachable; a sweep of module
                                                      lag over 0 to 12 ns in ``skew`` did not reach it
``rx_tracker`` tag compare of one entry stuck at 1    not in the later draws, and no check was added for it: the
                                                      same mutant in DATA3 fails the ``skew`` run, while in
                                                      HEADER, DATA0 or DATA1 the store's own in-order flit sets
                                                      the bit first; it needs a module disabled in mid-store on
                                                      the lagging module for each tag, which is not written
``ring_node`` shadow load condition inverted          survives: the ring copy is then loaded every cycle, which
                                                      only makes reads fresher in a zero-delay simulation; the
                                                      hazard is a crossing-timing one for the crossing check
====================================================  ==========================================================

3. Survivors of the third run
=============================

The third run's four survivors are listed below with the checks written
for them. Only runs of the top-level testbench count for the sign-off
check, so a unit bench that catches a mutant does not change the count.

====================================================  ==========================================================
Survivor                                              Check and outcome
====================================================  ==========================================================
``tx_ingress`` room constant 63 read as 31 (9)        no check: interface 2.2 states only when
                                                      ``mesh_in_ready`` must be low (core reset, no free slot)
                                                      and that it may fall in any cycle, and 5.3 when it must
                                                      first rise after ``core_rst_n``. A one-cycle dip after
                                                      each store at 31 or more kept breaks none of these, and
                                                      the ingress still takes one store per two core cycles,
                                                      above the rate of 4.8
``reset_sync`` of module B's tx_clk reset, first      caught by the new unit bench ``reset_sync_tb`` (release
stage stuck at 1 (10)                                 on the second rising edge), which does not count here.
                                                      At the top level it survives: the transmit FIFO is
                                                      empty until mod_down has fallen two core edges after the
                                                      release, so the launch side has nothing to send on either
                                                      edge. The new ``reset_each`` check of the receive side
                                                      (below) catches the same fault in ``u_rx_rst``. In the
                                                      core reset's synchronizer it moves the rise of
                                                      ``mesh_in_ready`` from the fourth to the third cycle,
                                                      which 5.3 allows, and ``workload`` passes with the fault
                                                      in every instance
``rx_tracker`` tag compare stuck at 1 (28), tag 48    survives: the store's DATA0 bit is then set by any DATA0
DATA0 in the mutated netlist                          write, so the store commits when its other four flits
                                                      are in. DATA0 travels on the module that also carries
                                                      DATA2, so it arrives after DATA3 only when the far die
                                                      stops its lagging module right after DATA0 of that store.
                                                      The new stop and rejoin case stops the design's module,
                                                      not the far die's. Stops of the far die after HEADER,
                                                      DATA0 and DATA1 of each of the 128 tags are 384 stops,
                                                      each followed by the 1024-cycle mask window, or about
                                                      400 us of simulation (estimate), and were not written
``ring_node`` shadow load condition inverted (105)    no check: the copy is then loaded in every ring cycle but
                                                      the handshake's, so a read is never older than with the
                                                      handshake. Interface 6.3 gives only an upper bound of
                                                      1 us on the age of a value read, and the copy stays one
                                                      whole snapshot either way
====================================================  ==========================================================

4. Checks added with the third run
==================================

The top-level checks below were added to the testbench and pass on the
RTL of the third run in all twelve runs. The pin checks of the first four
rows apply in every run, and the stop and rejoin case and the release edge
case are phases of ``module_enable`` and ``reset_each``. Each check was
seen to fail on a planted fault in ``tests/cases``, run by
``tests/bench_selftest/run.sh --bench`` on a copy of the RTL, in the run
listed.

=====================================================  ======================================  =================
Check                                                  Planted fault                           Failing run
=====================================================  ======================================  =================
Each module carries a flit in every link cycle until   ``d2d_port_launch_holds_last``          ``module_enable``
its STOP (interface 4.2)
Nothing is sent after a STOP while the module is       ``tx_flit_writer_run_after_stop``       ``module_enable``
disabled (4.2)
The first flit after a STOP is an INIT (4.2)           ``tx_flit_writer_rejoin_idle``          ``module_enable``
The sequence number runs on across a STOP and starts   ``tx_flit_writer_stop_seq_clear``       ``module_enable``
at 0 only after a reset (3.1)
Stop and rejoin of each module at full rate: one       the faults of the three rows above      ``module_enable``
STOP, the other module alone, INIT first and joined
by the far die, no restart or error at either end
Receive flits in the first two ``rx_fclk`` cycles      ``d2d_port_rx_reset_one_edge``          ``reset_each``
after a PHY reset are dropped, the third is taken
(5.3)
=====================================================  ======================================  =================

The unit bench ``reset_sync_tb`` fails on ``reset_sync_first_stage_stuck``,
the mutant of survivor 10, with ``released on rising edge 1``.

5. Not checked
==============

Coverage and gate-level simulation have not run with the new checks. The
staging fill check and the lag sweep of ``skew`` have not been seen to fail
on a bad input. A module that rejoins after its STOP starts its launch
register with ``tx_started`` still set, so its first INIT leaves as soon as
one entry is visible. In a zero-delay simulation the writer refills the
FIFO one entry per core cycle, faster than the launch reads it, so no
valid low follows, and the stop and rejoin case cannot show what a write
pointer synchronizer that resolves one cycle late would do there.
