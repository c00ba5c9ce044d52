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
``rx_tracker`` tag compare stuck at 1 (28), tag 48    survives in the sign-off count: the store's DATA0 bit is
DATA0 in the mutated netlist                          then set by any DATA0 write, so the store commits when
                                                      its other four flits are in. DATA0 travels on the module
                                                      that also carries DATA2, so it arrives after DATA3 only
                                                      when the far die stops its lagging module right after
                                                      DATA0 of that store. The stop and rejoin case of
                                                      ``module_enable`` stops the design's module, not the far
                                                      die's. Caught by the separate bench ``tests/tag_stops``
                                                      (below), which is not one of the twelve runs
``ring_node`` shadow load condition inverted (105)    no check: the copy is then loaded in every ring cycle but
                                                      the handshake's, so a read is never older than with the
                                                      handshake. Interface 6.3 gives only an upper bound of
                                                      1 us on the age of a value read, and the copy stays one
                                                      whole snapshot either way
====================================================  ==========================================================

The bench ``tests/tag_stops/tag_stops_tb.sv`` holds the design and the
far-die model of ``tb/`` unchanged, with module B of the far die 120 link
cycles late and stores from the far die at full rate. It stops the far
die's module B (``enable[1]`` cleared) right after it has sent HEADER,
DATA0 or DATA1 of a tag, and enables it again at once, so that module A
carries the rest of that store alone and the early flit arrives last.
Module B rejoins at the end of the far die's 1024-cycle joined mask window
and carries the same share of each store as before, so a hunt that finds
no wanted flit on module B within 400 link cycles stops it once for 1000
or 1001 link cycles to change that share. The scoreboard checks every
store at the mesh egress, and the far die must see no error or restart.
``tests/tag_stops/run.sh`` builds it with ``verilator --binary --timing``
and runs ``+seed=1``; with ``--fault`` it also runs
``tests/cases/rx_tracker_tag_compare_stuck.patch`` (the compare of entry
48 for DATA0 stuck at 1) on a copy of the RTL, which must fail.

The record had put the case at about 400 us of simulation. It was
measured on the same simulator before it was written: the ``skew`` run
simulates 16 us in 0.49 s (32 us of simulation per second), so 384 stops
of about 1 us each come to some 13 s. The runs are listed below.

==============================  ===================================  ========================================
Run                             Figures                              Verdict
==============================  ===================================  ========================================
``run.sh``, design as it is     384 stops after a wanted flit and 1  ``BENCH PASS``, 74,968 stores released
                                to change module B's share, 372.3
                                us (0.967 us per stop), 7.1 s of
                                simulation, 21 s with the build
``run.sh --fault``              fails 15 ns after the stop after     ``BENCH FAIL`` (below)
                                DATA0 of tag 48, the 133rd
==============================  ===================================  ========================================

The faulty run printed:

.. code-block:: text

   128476.8 ns: stop after DATA0 of tag 48
   BENCH FAIL 128491.668 ns: mesh egress: far die to design released serial 25648 dir 1 addr 0b5524d0b268 mask 314a49911cf2f69c, expected serial 25776 dir 1 addr 0b5524d0b268 mask 314a49911cf2f69c

The store was released with the DATA0 of the previous store of tag 48
(serial 25648, 128 stores earlier), which still stood in the bank.

The fault run passes ``+verilator+noassert``, because the mutant of the
sign-off check is made in the netlist, which has no assertions. With the
RTL's assertions on, the tracker's own check that a flit arrives once per
tag (``rx_tracker.v`` line 96) stops the run at the first DATA0 of tag 48:
at 304 ns here, and near 310 ns in ``workload``, ``skew`` and
``module_enable`` of the top-level testbench, which pass with the same
fault and no assertions.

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
Every store offered from before the link is up is      ``tx_cutter_store_ready_low_bits``      ``workload``
released within 4 us of link up (start of each run)
Stores are released at every step of the skew sweep    ``link_ctrl_same_tag_drop_b``           ``skew``
=====================================================  ======================================  =================

The faults of the last two rows were run by the same script on a copy of
the tree that held only them and one far-die case, and it printed
``SELFTEST PASS``, each fault caught by the check that its ``expect`` line
names. In ``tx_cutter_store_ready_low_bits`` the cutter compares only the
low six bits of its counts, so a staging full of 64 stores before the link
is up looks empty and none of them leaves. In
``link_ctrl_same_tag_drop_b`` a store flit on module B is dropped when
module A brings one of the same tag in the same cycle, which needs the
modules within about two link cycles of each other. The ``skew`` run
passes its phases at 3.3 ns, and the design stops releasing between the
sweep's checks at 3.3 and 1.6 ns. The runs printed:

.. code-block:: text

   tx_cutter_store_ready_low_bits  (+test=workload +seed=1)
   BENCH FAIL 5015.655 ns: start: 0 of 100 stores from the design and 100 of 100 from the far die released

   link_ctrl_same_tag_drop_b  (+test=skew +seed=9 +skew_b_ps=3300)
   skew: 2.500 link cycles per store at the egress with module B 3.30 ns late
   BENCH FAIL 14087.293 ns: no traffic after skew sweep at module B 1.60 ns late: design released 0, far die 1202

The unit bench ``reset_sync_tb`` fails on ``reset_sync_first_stage_stuck``,
the mutant of survivor 10, with ``released on rising edge 1``.

5. Not checked
==============

Coverage, gate-level simulation and the mutation check ran with the
testbench of section 4 in the closing sign-off run of release 1.0
(``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` on a clean clone of
``94fb1b3``, runs/route_fifth.rst section 6). Its report gives the
figures below.

==============  ==============================================================
Check           Closing sign-off run, ``94fb1b3``
==============  ==============================================================
coverage        lines 100 % (665 of 665), branches 98.718 % (308 of 312)
gatesim         the twelve runs on the synthesized and on the final netlist,
                24 items, each passing from four start states (three seeds
                and all ones)
mutants         27 of 30 caught (90 %), control 19 of 20 (95 %, 1 proved
                equivalent)
==============  ==============================================================

The branches not taken are the restart number's wrap from 255
(``link_ctrl.v`` line 222) and the saturation of three error counters
(lines 483, 484 and 493). The same four mutants survived as in the third
run, under the same numbers (section 3). ``workload`` caught 35,
``egress_stall`` 4, ``ring`` 3, and ``reset_each`` and ``far_restart`` 2
each. The ``tests/tag_stops`` bench (section 3) is not part of the
sign-off and did not run there.

In release 1.0 a module that rejoins after its STOP starts its launch
register with ``tx_started`` still set, so its first INIT leaves as soon as
one entry is visible. A zero-delay simulation cannot show what a write
pointer synchronizer that resolves one cycle late does there. The bench
case ``rejoin_late``, run with the late-resolution synchronizer model of
``tests/late_sync``, shows it, and release 1.1 fixes it (design review R25,
runs/eco1.rst). Under the same model ``module_enable`` still fails on 1.1
when stores start on a module with the transmit FIFO's last entry of
margin in use (R26), which stays open.

In release 1.2 the bench runs under the late-resolution model, which stands
in for ``sync_2ff`` in every RTL build of the sign-off, so ``sync_2ff`` is
kept free of mutants (``[[mutants.keep]]``). The draw on the 1.2 RTL, in
the whole run at ``dd7d312``, caught 28 of 30 and 19 of 20 in control
logic. Three survivors remain, numbered 8, 9 and 105 in this draw, each
listed in section 3 under its earlier number: the ingress room constant 63
(9 there), the first stage of module B's ``tx_clk`` reset synchronizer
stuck at 1 (10 there, which the ``reset_sync`` unit bench catches), and the
inverted shadow load of ``ring_node`` (105). The tracker's tag-compare
mutant was not drawn this time. R26 is closed with ``TX_FIFO_DEPTH`` 12
(runs/late_sync.rst).

In release 1.5, with release 1.4's transmit reset change in ``rtl/`` and the
ring node's four-phase status copy, the draw on the working tree of that
release caught 27 of 30 and 18 of 20 in control logic, with one proved
equivalent. The survivors are the ingress room constant 63 (7), the
tracker's tag compare stuck at 1 (27, caught by ``tests/tag_stops``), and
three new ones in the ring node: a hold bit stuck at 0 (9), the loop's run
flag without its reset (94), and the inverted shadow load (106, as 105
before). ``ring_node_tb`` catches all three on a copy of the RTL with the
mutant applied (runs/release_1_5.rst section 3).
