=====================================================================
Release 1.5: ring node crossings at a core reset, layout from the RTL
=====================================================================

1. Reason runs on release 1.4's ring node
=========================================

Two faults of the core reset's crossings into and out of the ring node
were reported against release 1.4. Both were reproduced with the project's
own tests on release 1.4's ring node, which
``tests/cases/ring_node_core_reset_copies.patch`` restores on a copy of the
mended RTL.

``tests/disable_reset/run.sh --fault`` writes CONTROL 0x0001, 0x0002,
0x0000 and 0x0003 in turn, waits for each disabled module's STOP and applies
a 160 ns core reset 300 ns to 1.5 us after the write. On the restored ring
node the first case failed::

    DISABLE_RESET FAIL 749.411 ns: tx_b_valid of disabled module B went 1 7.680 ns after the release of core_rst_n, its STOP at 309.911 ns, case 0 (CONTROL 0x0001 after 0x0003, core_rst_n 300.000 ns after the write)

In an earlier version of the bench that ran on past a failure, all 12
cases with a disabled module failed, 6.9 to 8.6 ns after the release. The
core copy of CONTROL, ``u_control_sync``, was reset by the core reset to 0,
which means both modules enabled, so for two core cycles after the release
the flit writer of the disabled module left SILENT, wrote INIT flits and
then a STOP once the ring's value arrived (design review R42).

``tests/unit/run.sh ring_node_core_reset_fault`` runs ``ring_node_tb`` on
the restored ring node, and fails unless all four texts below appear::

    ERROR: cfg_tx_enable 11 does not follow CONTROL 01 (core_rst_n_sync 0) at 11700394
    ERROR: second cfg_restart pulse after the core reset release, reset 18000 ps after the write
    ERROR: snapshot_hold changed 13195 ps before the ring copied it (core_rst_n_sync 0) at 11715000
    ERROR: STATUS read 075e in core reset, not a snapshot from before the reset (0743 at the assertion, load 1 after a pause, 1 core cycles) at 28820002

The second line is the RESTART request's core copy, which the core reset
also cleared, so a request whose copy had risen before the ring saw the
acknowledge gave a second pulse after the release (R44, found by reading
the RTL). The third and fourth are the status copy (R43): the core reset
cleared the two-phase loop's flag and the acknowledge's synchronizer, so
the hold loaded at every core edge of the reset while the ring side could
still be copying the last toggle.

2. Mends
========

The core copies of CONTROL and of the RESTART request, and the request's
edge detector, lost their core reset and follow the ring side through a
core reset.

The first form of the status mend kept the two-phase loop, took the reset
off the acknowledge's synchronizer and gated the hold's load with
``core_rst_n_sync``. Its review found that a core reset asserted inside the
setup window of a load edge could tear the hold, since its inputs are
cleared asynchronously by the same reset, and the flag's asynchronous reset
from 1 to 0 then made the ring copy the torn value (R45). The loop was made
a four-phase handshake: the hold loads while the request, the acknowledge
and a one-cycle load mark are low and the loop runs, the request rises one
cycle after the load, and the ring copies at the rising request. A core
reset clears the run flag, the load mark and the request, so the hold is
frozen, a torn load never raises the request, and a request cut by the
reset is a falling edge, which copies nothing. The crossing's reason in
``signoff/lanner_d2d_common.toml`` states this.

A second review worked core resets at every state of the loop, ring resets,
both together and power-up with random contents, in a random bench of 120
seeds with a model of the tear, and found no fault in the mend. It found
that STATUS [7:6], "module in reset (its PHY reset or ``core_rst_n``)",
never shows a core reset in a read, since a read in a core reset returns a
snapshot from before it (R46); interface specification 6.3 now says so.

3. Tests and mutants
====================

The checks that the mends need were added to ``ring_node_tb`` and as the
new bench ``tests/disable_reset``. The unit bench's old check that the core
outputs hold their reset values in a core reset was replaced by one that
``cfg_tx_enable`` follows CONTROL at all times. ``d2d_port_tb``,
``tx_tb`` and the lint of ``d2d_port`` were brought to release 1.4's
transmit reset timing, which they had not run on before, since ``rtl/``
held release 1.3's RTL: valid low from the third ``tx_clk`` edge of a
reset, two more flits in sequence after a PHY reset asserts, and
``module_rst_n`` used as a reset and as synchronizer data.

``signoff run signoff/lanner_d2d.toml --only lock,design,bench,mutants,coverage``
on the working tree of this release passed: bench 19 of 19, coverage
passed, mutants 27 of 30 and 18 of 20 with one proved equivalent. The RTL
changes moved the draw, and three survivors are new, all in the ring node.
Each was applied by hand to a copy of the RTL and caught by
``ring_node_tb``:

===  ===============================================  ====================================================
No.  Mutant                                           ``ring_node_tb`` on the copy
===  ===============================================  ====================================================
9    ``snapshot_hold[65]`` stuck at 0                 ``ring_out_data c571, expected c573``
94   ``snapshot_run`` never reset                     ``snapshot_hold changed 13195 ps before the ring
                                                      copied it``
106  ``snapshot_load`` inverted as the shadow's load  ``snapshot_hold changed 1834 ps before the ring
                                                      copied it``
===  ===============================================  ====================================================

The sign-off count runs the locked bench alone, so they stay survivors
there. Survivors 7 and 27 are those of earlier releases (runs/mutants.rst).

4. Store rate against lag between the modules
=============================================

The bench's workload run was repeated with module B's flits delayed at the
far die (``+lag_b``), on the RTL of this release, built as the sign-off
command builds the bench (Verilator 5.046, the late synchronizer model
first, then the register file models, the RTL and the bench) and run with
``+test=workload +seed=1 +late_sync=* +late_seed=1 +period_ns=0.941``. The
runs at 140 link cycles and more end with ``BENCH FAIL`` on the bench's
limit of 2.5, as expected.

=====================  ==============  ==============
``+lag_b`` (cycles)    tx per store    rx per store
=====================  ==============  ==============
0                      2.500           2.500
130                    2.500           2.500
140                    2.609           2.604
150                    2.760           2.757
200                    3.514           3.497
=====================  ==============  ==============

A store holds its staging slot until the far end reports its release,
which follows the arrival of its flits on the lagging module. The bench's
far die releases a store as soon as its flits have arrived, so with it a
slot was held for the lag plus 25 to 27 ns, against the 160 ns that 64
slots cover at one store per 2.5 ns. This design at the far end takes
longer, and the figures of two designs back to back replace these in the
documents (runs/back_to_back.rst).

5. Closing run
==============

The closing run was ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of
commit ``b26fe3a`` (RTL state ``2992593820fe``) with ``build/`` empty at
the start. A development run of the same commit's flow in the working
checkout, started earlier, reached the ECO stage with the same placement,
tree and route figures (its ``route_summary.txt`` was identical), and was
then stopped by the kernel's out-of-memory killer while the closing run's
detailed route ran beside it, each taking about 24 GB. It was not resumed.
All 15 steps of the closing run passed:

===============  ========  ==========================================================
Step             Time (s)  Result
===============  ========  ==========================================================
flow             7,416     synth 53, place 189, tree 406, cts 569, route 2,660 (0
                           overflow, 0 violations), eco 3,147 (196 cells new,
                           moved or resized, 53 threshold swaps, 184 hold
                           buffers, one route attempt, 0 violations), final 88
views            316       LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC
signoff          1,442     ``SIGNOFF PASS``, 29 passed, 5 not applicable
own_checks       171       lanes, clock insertion and skew, SLVT share: pass
scan_shift       141       16 chains, 14,097 elements, 0 mismatches
x_reset          64        no unknown control output after reset
floorplan        19        pass, 64.5% over the L as placed
reset_paths      156       setup at least +722.9 ps at SS, hold at least +44.9 ps
                           at FF, the same with and without clear arcs
reset_phase      137       the final netlist, 0 pin changes off the edge
reset_rtl        9         the RTL, 0 pin changes off the edge
reset_reason     10        release 1.3's reset timing fails as it must
disable_reset    10        24 cases pass, and the earlier ring node fails
tag_stops        29        pass, and the planted tracker fault fails
late_model       1         the model reached every run that selects it
late             225       13 of 13 runs under the model, R26's and R27's cases
                           fail as they must
===============  ========  ==========================================================

The final database's SHA-256 is ``0c279e1e3715ef20``. The ECO's repair
reached +25.4 ps of setup at SS and +7.0 ps of hold at FF on its estimate,
from -20.4 and -3.0 ps after the route. The sign-off figures::

    figures: ... synth_cells=43201 die_area_um2=26902 core_area_um2=26183 cell_area_um2=9284.3 wire_length_um=4.9307e+05 power_mw=168.63 period_ns=0.941 setup_slack_ns=0.004509 hold_slack_ns=0.005017 ...
    SIGNOFF PASS lanner_d2d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are listed below against release 1.3's closing run, whose
database release 1.4 changed in its metal layers only.

====================================  =======================  =======================
Figure                                Release 1.5              Release 1.3
====================================  =======================  =======================
Cells at synthesis                    43,221                   43,304
Cells placed before the tree          47,882                   48,111
Logic cells final                     53,485                   53,906
Hold buffers (tree stage, ECO)        1,618 (1,434, 184)       1,718 (1,457, 261)
Standard cell area                    9,284.3 um2              9,312.0 um2
Power (TT, workload)                  168.63 mW                168.64 mW
Register setup (SS)                   +9.8 ps                  +15.9 ps
Transmit window setup, hold (SS)      +4.5, +11.7 ps           +6.4, +7.8 ps
Hold (FF)                             +5.0 ps                  +2.1 ps
Lanes, receive (SS, FF)               -86.1, -57.2 ps          -85.9, -56.8 ps
Lanes, transmit (SS, FF)              -14.2, -10.0 ps          -16.2, -10.1 ps
core_clk insertion and skew (SS)      327.3, 68.1 ps           318.5, 59.9 ps
Clock pin slew (TT)                   44.2 ps                  45.1 ps
Static IR drop, VDD and VSS           1.53%, 1.60%             1.52%, 1.54%
SLVT share of logic cells             3.8% (2,050 of 53,485)   3.8% (2,048 of 53,906)
Wire length                           493,067 um               490,980 um
====================================  =======================  =======================

Nothing failed. The core_clk skew rose by 8.2 ps and stays 11.9 ps under
its limit of 80 ps, and the transmit window's setup margin is the smallest
slack of the block, as in release 1.3.

6. Release bars
===============

``signoff run signoff/lanner_d2d.toml --release --out
build/signoff/release_1_5`` on the closing run's build gave::

    PASS  frozen       3 of 3 items passed, 64 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lanner_d2d: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record compares the figures with ``runs/signoff.csv`` as the closing
run wrote it under ``--record``.

7. Not run
==========

The hand-off views were built and checked by ``make views`` in the closing
run, and were not read by a chip-level flow. No timing simulation of the
status copy was run, so the torn hold of review R45 rests on analysis and on
a zero-delay model of the tear. The development run of the same commit was
stopped at its ECO stage (section 5) and not resumed.
