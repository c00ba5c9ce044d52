==========================================
Fourth full pass: receive write path fixed
==========================================

1. Run
======

``SIGNOFF_RECORD=1 make signoff`` ran from a clean clone of commit
``145f287`` (RTL hash 15312ccad0c9, with the bank write registers and
registered queue grants of runs/rx_write_path.rst, the fixed outline and
the locked limits with the die-area goal), in a checkout beside the locked
limits, so that ``signoff lock`` could judge them. The clone was
fast-forwarded to ``fb112a8`` during routing. The commits between changed
only the testbench, the hand-off view scripts and documents, none of them
an input of a flow stage, so the flow ran as at ``145f287`` while the views,
the bench and the sign-off command read ``fb112a8``. After the flow step
passed, the remaining steps of ``scripts/signoff.sh`` were run side by side
with the same commands instead of one after the other, to save wall time.

The flow's stage times are listed below.

=========  ========  ==========================================================
Stage      Time (s)  Result
=========  ========  ==========================================================
synth      98        43,621 cells, 13,460 flops
floorplan  18        200.88 x 133.92 um, notch 66.96 x 54.00, 54.2% over the L
scan       19        16 chains, 13,448 elements
pdn        21
gpl        395
place      370       47,186 cells, 61.2% over the L
tree       528       planned trees
cts        473       repair, 58,040 cells
route      4,157     global route 0 overflow (593,873 um), detailed route 0
                     violations after 7 iterations
eco        4,645     40 resizes and hold buffers (3,043 cells changed), every
                     signal net routed again from its guides, 0 violations
                     after 7 iterations, peak 27.0 GB
final      138       61,049 cells, 66.6% over the L before fill
gds        24
=========  ========  ==========================================================

2. Receive write path
=====================

The paths that failed in every earlier pass, from ``u_steer`` to the
register file write pins, no longer appear among the failing endpoints,
before or after the ECO. Sign-off at SS reads no register file pin among
its 103 failing setup endpoints, and no macro pin among the hold misses at
FF, so the short paths from the write registers to the macros met hold with
the tree stage's repair.

3. Sign-off
===========

The verdict of ``signoff run signoff/lanner_d2d.toml --record`` is in
section 5. The timing items that failed are listed below, one corner per
session as sign-off reads them.

=========================  ===========  ===========  ===========================================
Item                       Worst (ps)   Endpoints    Worst path
=========================  ===========  ===========  ===========================================
setup/func/SS              -15.6        103          ``mesh_out_ready`` to ``u_release.egress_store``
                                                     and ``skid_store``
output_setup/func/SS       -17.1        40 of 979    ``tx_a_data[66]``
output_setup/func/TT       -9.1         24           ``tx_a_data[70]``
output_setup/func/FF       -4.6         16           ``tx_a_data[70]``
output_hold/func/SS        -8.9         99           ``tx_a_data[50]``
hold/func/FF               -0.4         1            ``u_port_a.rx_capture_data[159]`` to FIFO storage
hold/shift/SS, TT, FF      -5.5, -7.0,  4, 18, 21    ``rx_b_data[154]`` to its capture flop
                           -6.1
=========================  ===========  ===========  ===========================================

The setup misses start at the mesh ready input, which arrives 380 ps after
the mean clock and selects the load of all 622 bits of the egress and skid
registers through five buffer levels. The ECO's 7 ps hold margin also put a
hold buffer on that input (20 ps). The skid register's load no longer uses
the ready input from commit ``cae01c7`` on, which removes 47 of the 126
endpoints that failed at SS on the routed database before the ECO. The
egress register's select still does, and its worst was -8.0 ps there.

The transmit window misses on both sides at SS, since this flow still had
the two shared launch leaves of runs/tx_window.rst; the eight leaves,
inverters at the pins and trims of runs/tx_window2.rst came later and are
not in this run. The shift-mode hold misses are on module B's receive
inputs, whose capture flops are timed at the pins and so get no hold delay
before them.

4. Project checks
=================

The project's own checks ran on the final database. Their results are
listed below.

=========================  ==========================================================  ======
Check                      Figure                                                      Result
=========================  ==========================================================  ======
lane offsets, receive      -117.6 ps at SS (``rx_a_data[127]``), -73.1 ps at FF         pass
lane offsets, transmit     -26.4 ps at SS, -23.4 ps at FF (``tx_b_data[121]``)          pass
clock insertion at SS      core_clk 312.6, rx_fclk_a 211.3, rx_fclk_b 179.7,            pass
                           tx_clk 139.5 ps
core_clk skew with macros  84.4 ps at SS, 68.8 ps at FF                                fail
rx_fclk_a skew             91.1 ps at SS, 81.4 ps at FF                                fail
rx_fclk_b skew             60.6 ps at SS, 55.1 ps at FF                                pass
SLVT share                 2.4% (1,549 of 63,507 logic cells)                          pass
scan shift                 16 chains, 13,448 elements                                  pass
X after reset              every control output known                                  pass
floorplan                  outline, notch, pins, macros, chains, layers                pass
views                      every view built, Liberty against block timing 2.2 ps on    fail
                           one arc (``mesh_in_ready`` rise at SS, tolerance 2.0)
=========================  ==========================================================  ======

The core_clk skew is set by macro clock pins at 201.8 ps against the
receive bank output registers at 312.6 ps. The rx_fclk_a skew is set by one
FIFO entry's storage flops (``storage[3][*]``, 211 ps) against the capture
flops at 120 ps. Both read within the limit on the placed database of the
tree stage with estimated wires (81.1 and 69.8 ps at SS), and routing the
clock nets moved them. In the third pass they were 74.8 and 74.9 ps.

5. Verdict
==========

The command (signoff 1.6d) took 2,091 s and printed:

.. code-block:: text

   FAIL  slack        36 of 45 items passed, 236 s
   FAIL  clocks       32 of 34 items passed, 1564 s
           fail slew/func/TT: 82.041 ps (at most 60), u_port_b.u_rx_fifo.storage[1][24]$_DFFE_PP_/CLK; 60 of 13460 pins over
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lanner_d2d (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, design, bench, coverage (100% of lines, 98.7% of branches), mutants
(27 of 30, 19 of 20 in control logic, the survivors of runs/mutants.rst),
gatesim, equivalence, rtl, crossings, size, structure, placement, macros,
grid, routing, power (171.5 mW at TT on the workload), IR drop (VDD 1.50%,
VSS 1.49%), DRC, LVS, corners, parasitics, electrical, sdc, constrained,
exceptions and goals (die area 26,902 um2) passed. The clone's pending list
was that of ``145f287``: it did not name the transmit hold or the clock
slew, so those failed outright rather than as open items. The list now
names every miss of this run.

6. Not run or not judged
========================

- The ECO was the full reroute of ``145f287``. The ECO that routes only its
  changed nets, and the transmit launch of runs/tx_window2.rst, came later
  and are not in this run.
- The skid register change of ``cae01c7`` is not in this run.
- The views' Liberty comparison failed by 0.2 ps on one arc; the views
  themselves were built and checked.
