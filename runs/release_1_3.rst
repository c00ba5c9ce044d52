=================================================
Release 1.3: hold buffer, area and power recovery
=================================================

1. Trial on release 1.2's tree database
=======================================

The cts, route, ECO and final stages of commit ``ae03f9c`` ran on the tree
stage database of release 1.2's fourth closing run (runs/release_1_2.rst
section 13), so that every figure below differs from 1.2 only by the three
fixes of runs/hold_buffers_1_2.rst section 4. The stages ran one after the
other, eight threads each, from a copy of the flow.

The cts stage's log::

    buffers left without loads and removed: 32
    scan chains 16, elements 14091, lengths 1066 1066 1066 1066 1066 1066 1065 1065 1065 1065 733 732 733 732 364 141
    scan chains in tree order: 50939 um between neighbours
    receive input buffers made HB3xp67_ASAP7_75t_L: 322
    [INFO RSZ-0046] Found 1475 endpoints with hold violations.
    hold repair tree_func: 1353 buffers
    [INFO RSZ-0046] Found 104 endpoints with hold violations.
    hold repair tree_shift: 104 buffers

The same chains in placement order measure 27,058 um between neighbours on
that database. The figures of each stage are listed below against release
1.2's fourth closing run.

===================================  ===============  ===============
Figure                               1.2 fourth run   1.3 trial
===================================  ===============  ===============
Hold buffers, cts stage              9,407            1,457
Cells, cts stage                     59,093           51,111
Cell area, cts stage (um2)           9,939.9          9,399.5
Global route wire (um), overflow     596,156, 0       600,024, 0
Detailed route violations            0                0
Route: setup SS, hold FF (ps)        -17.1, -10.7     -24.7, -0.9
Endpoints under 7 ps after route     2,772            571
ECO hold buffers                     2,507            267
ECO cells new, moved or resized      2,526            281
ECO: setup SS, hold FF (ps)          +4.1, +3.1       +9.9, +6.5
Final logic cells                    64,103           51,378
Logic utilization over the L, final  67.7%            64.6%
===================================  ===============  ===============

The ECO's repair reached +25.3 ps of setup and +7.0 ps of hold on its
estimate, and its route took 15.4 ps and 0.6 ps of them (21.8 and 4.0 ps in
1.2). Its second round found nothing to repair.

``make hold-table`` on the trial's final database counts 1,724 hold
buffers, all ``HB4xp67`` (175.9 um2, against 868.5 um2 in 1.2).

================  =========  ==========  =====  =====  ========
Class             Tree func  Tree shift  ECO 1  Total  1.2 total
================  =========  ==========  =====  =====  ========
Chain hop         9          2           10     21     7,595
Functional data   503        1           75     579    1,142
Register file     841        0           131    972    2,437
Receive capture   0          101         51     152    740
Total             1,353      104         267    1,724  11,914
================  =========  ==========  =====  =====  ========

Of the 14,091 chain hops, 12,758 now have launch and capture on one leaf
(3,058 in 1.2), 894 under one clock gate and 439 apart.

Per endpoint, the hold slack after the route minus that at the cts stage,
over the endpoints under 20 ps at the cts stage (``make hold-drift``), is
listed below. It sets the margins of doc/spec.rst section 12.3.

=====================  =========  ======  ==============  ==============  =======
Run                    Endpoints  Median  5th percentile  1st percentile  Worst
=====================  =========  ======  ==============  ==============  =======
1.2 fourth run         13,822     -0.26   -5.37           -8.40           -18.35
1.3 trial              11,285     -0.20   -4.87           -8.60           -15.67
=====================  =========  ======  ==============  ==============  =======

``make hold-drift`` stops on an unparsed line, as
tests/cases/hold_slacks_unparsed.txt shows::

    hold_drift: tests/cases/hold_slacks_unparsed.txt:3: unparsed line: u_b.q_reg/D 3.2 extra

2. First closing run
====================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean clone of
commit ``9a5e096``, beside the locked limits, with ``build/`` on a folder
of its own. The flow (5,118 s, against 8,193 s in 1.2), the views (254 s)
and every project check passed, and every stage reproduced the trial's
figures of section 1. ``signoff run`` gave ``SIGNOFF FAIL`` with 27 checks
passing, on two checks::

    FAIL  electrical   slew/func/SS: 25 pins over; worst output11262/A 0.5813 ns (at most 0.32), _50404_/A 0.558 ns (at most 0.32)
    FAIL  goals        6 of 8 items passed
            fail pending/cell_area_um2: nothing fails under the pending row lanner_d2d:goals:cell_area_um2: remove the row
            fail pending/power_mw: nothing fails under the pending row lanner_d2d:goals:power_mw: remove the row

Both goals were met, with 9,307.0 um2 of standard cell area and 168.65 mW,
and the pending rows that the commit still held failed the check. The
slew misses are chain nets: the ``scan_out`` buffers (``output112xx``),
scan inputs and the QN pins that drive them. The cts stage's new chain
order makes some hops long, between subtrees and from each chain's last
element to its ``scan_out`` buffer at the west edge, after placement's
``repair_design`` had run. From ``770d16a`` the cts stage runs
``repair_design`` with placement's margins right after the restitch, and
``signoff/pending`` is empty.

Sign-off's other figures on this run: setup +6.0 ps at SS (func), hold
+6.5 ps at FF (func and shift), clock pin slew 44.4 ps, IR drop 1.54%,
53,881 placed cells, cells changed by the ECO 281. The project's checks
gave core_clk insertion 323.2 ps and skew 65.0 ps at SS, rx_fclk_a and
rx_fclk_b skew 51.2 and 35.6 ps at SS, lanes rx -86.3 / -57.4 ps and tx
-15.8 / -10.1 ps (SS / FF), SLVT 3.8% of the logic cells, and scan shift
through all 14,091 elements.

3. Closing run
==============

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean clone of
commit ``770d16a``, beside the locked limits, with ``build/`` on a folder
of its own. The cts stage's ``repair_design`` after the restitch reported::

    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0039] Resized 10 instances.
    [INFO RSZ-0038] Inserted 31 buffers in 16 nets.

The final database of that run has the SHA-256 below, which release 1.4
starts from (runs/release_1_4.rst), with its GDS and netlist beside it::

    6256ef07ff2b97afa5c0566bbd8821cbd90636de0e04941238f1ad0be075e956  final.odb
    042aea61e990a1176a8a66cd90091e4c7e91b2535cef4c9ccff09784a219b3d7  final.gds
    3b19a46f114184adcb910417303ff9f568c5dbd952586821ed2183909463dd91  final.v

The flow's stage times are listed below.

=========  ========  ==========================================================
Stage      Time (s)  Result
=========  ========  ==========================================================
synth      39        43,304 cells
floorplan  8         54.4% over the L
gpl        117       chains in placement order, as in 1.2
place      147       48,111 cells, 62.2% over the L, 588 spare cells
tree       231       planned trees
cts        448       chains in tree order, 1,457 hold buffers, 51,142 cells
route      1,722     0 overflow, 0 violations
eco        2,464     275 cells new, moved or resized, 58 threshold swaps,
                     261 hold buffers, one route attempt, 0 violations
final      80        64.6% logic utilization over the L before fill
gds        16
=========  ========  ==========================================================

All 10 steps passed in 7,237 s: the flow took 5,293 s, the views 265 s
and sign-off 1,223 s. The ECO's
repair reached +25.7 ps of setup and +7.0 ps of hold at FF on its estimate,
and its route took 9.8 and 4.9 ps of them. Its second round found nothing
to repair.

``signoff run`` gave ``SIGNOFF PASS``: 29 checks pass and 5 are not
applicable (antenna, rebuilt, levels, faults, record)::

    figures: ... cell_area_um2=9312 ... power_mw=168.64 period_ns=0.941 setup_slack_ns=0.006388 hold_slack_ns=0.002064 ...
    SIGNOFF PASS lanner_d2d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures and the project's checks on the final database are listed
below against release 1.2's closing run.

=========================================  ==================  ==================
Figure                                     1.3 closing run     1.2 closing run
=========================================  ==================  ==================
Standard cell area (goal 9,611.9 um2)      9,312.0 um2         10,003.0 um2
Power, TT workload (goal 168.8 mW)         168.64 mW           169.16 mW
Combinational power                        8.13 mW             8.69 mW
Worst register setup, func SS              +15.9 ps            +4.1 ps
Transmit window setup, hold at SS          +6.4, +7.8 ps       +5.4, +9.9 ps
Worst hold, func and shift FF              +2.1 ps             +3.1 ps
Clock pin slew, TT                         45.1 ps             41.2 ps
Static IR drop, VDD and VSS                1.52%, 1.54%        1.52%, 1.54%
Placed cells (sign-off)                    53,906              64,103
Hold buffers (``make hold-table``)         1,718               11,914
core_clk insertion, skew at SS             318.5, 59.9 ps      315.9, 58.4 ps
rx_fclk_a, rx_fclk_b skew at FF            47.8, 38.9 ps       47.4, 37.6 ps
Lanes, receive at SS and FF                -85.9, -56.8 ps     -90.6, -57.2 ps
Lanes, transmit at SS and FF               -16.2, -10.1 ps     -15.1, -9.5 ps
SLVT share of the logic cells              3.8%                3.2%
=========================================  ==================  ==================

The worst hold endpoint is a register file write input
(``u_staging.u_bank_3.u_macro/wdata_in[63]``), which the ECO's route took
from +7.0 ps to +2.1 ps. ``make hold-table`` on the final database gives
1,718 hold buffers (175.3 um2): 26 on chain hops, 595 on functional data,
937 on register file inputs and 160 on receive capture flops, 1,457 of them
from the tree stage and 261 from the ECO. The lane table is
doc/lane_offsets_1_3.rst. Scan shift passed through all 14,091 elements
with ``chains_tree.txt``, and X after reset and the floorplan check passed
on the final database.

At ``770d16a`` the run's own-checks step still wrote the lane table to
doc/lane_offsets_1_2.rst in its clone. The table was committed as
doc/lane_offsets_1_3.rst, and from the release commit ``make signoff``
writes that file, the one change to a script after the closing run.

4. Release run
==============

``signoff run signoff/lanner_d2d.toml --release --out build/signoff_release``
ran on the closing run's build, after its sign-off step::

    PASS  frozen       3 of 3 items passed, 65 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lanner_d2d: 30 passed; not applicable: antenna, rebuilt, levels, faults

It gave the same figures as the closing run (cell area 9,312 um2, power
168.64 mW), and the record check found all 21 recorded figures unchanged.
