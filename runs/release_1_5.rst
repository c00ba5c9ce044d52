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
which follows the arrival of its flits on the lagging module, so a slot is
held for the lag plus 25 to 27 ns, against the 160 ns that 64 slots cover at
one store per 2.5 ns (interface specification 4.8, design specification
9.2).
