==========================================
ECO 1: launch restart after a STOP (1.1)
==========================================

1. Run
======

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran in one piece from a
clean clone of commit ``d7d2060``, beside the locked limits, with
``build/`` on a folder of its own. Release 1.0 rebuilt byte for byte: its
final database has the SHA-256 of the release (``2229d88c0370a9c4``), and
``signoff run signoff/lanner_d2d.toml`` gave ``SIGNOFF PASS`` (28 passed, 6
not applicable), with every project check passing on it. The ECO then
rebuilt the database of the earlier closing run exactly (``eco.odb``
``519490beb1957537``, ``final.odb`` ``0d2ae60fba7343e5``), and its
sign-off and every project check on it passed. The steps are listed below.

=================  ========  ===================================================
Step               Time (s)  Result
=================  ========  ===================================================
flow               5,092     release 1.0 to GDS, final database
                             ``2229d88c0370a9c4`` as released
views              277       1.0 hand-off views, Liberty comparison passed
signoff            933       ``SIGNOFF PASS lanner_d2d: 28 passed``
own_checks         134       lane table, insertion and skew, SLVT share: pass
scan_shift         95        16 chains, 13,451 elements: pass
x_reset            41        pass
floorplan          17        pass
tag_stops          28        384 tag stops pass, the planted tracker fault fails
eco1_late          234       reason run fails, 1.1 runs pass, listed miss fails
eco1               2,464     ECO to GDS and views (sections 3 and 4)
eco1_signoff       1,027     ``SIGNOFF PASS lanner_d2d_eco1: 29 passed``
                             (section 6)
eco1_own_checks    139       lane table, insertion and skew, SLVT share: pass
eco1_scan_shift    81        16 chains, 13,451 elements: pass
eco1_x_reset       33        pass
eco1_floorplan     16        pass
=================  ========  ===================================================

``scripts/signoff.sh`` ended with 15 steps passed and none failed, in
10,611 s of steps.

The first closing run, from a clean clone of ``636e774`` moved on to
``f1c64fd`` during the 1.0 route (commits that change only files release
1.0 does not read), built the same two databases. Its ECO sign-off failed
one check, crossings (section 6), which ``f5169f6`` fixed in the ECO's
configuration only.

The final GDS of either release differs between two builds of the same
database only in the modification and access dates of the library and
cell headers (the BGNLIB and BGNSTR records, 139 of them). A short
record parser, run by hand and not kept in the project, cleared those
fields in the GDS files of the two closing runs, and the results were
identical (1.0 ``1147b45196a84a67``, 1.1 ``028243f4f42971d1``, SHA-256 of
the cleared streams).


2. Reason
=========

The bench case ``rejoin_late`` (``eco/eco1_bench.patch``) stops each module
through the ring in traffic and enables it again, twelve times in turn with
a random wait of up to 20 ns before each, and ends with the drain and the
counter checks of the bench. It runs with the late-resolution model of the
synchronizer wrapper (``tests/late_sync/sync_2ff_late.sv``) compiled in
place of ``rtl/sync_2ff.v``. At each edge the model's first stage takes
either the input or the value that the input had at the previous edge, so
each change reaches it at its nominal edge or exactly one edge late, in
order. Which instances resolve late, and with what probability, is chosen
by plusargs and repeats from a seed. The constraints bound every pointer
path to one ``core_clk`` period and ignore clock latency (``sdc/lanner_d2d.sdc``,
clock domain crossings), so a layout that meets them can put a change one destination
cycle late at any phase. The model covers that range. In trials that let
only changes within 50 ps before the edge resolve late
(``+late_window_ps=50``), as metastability alone would, none of the runs
below failed on either release.

On the 1.0 RTL, with the transmit write-pointer synchronizers of both
modules resolving half of their changes late, ``make eco1-late`` printed:

.. code-block:: text

   +test=rejoin_late +seed=13 +late_sync=u_tx_fifo.u_wr_gray_sync +late_prob=0.5 +late_seed=1 FAIL  0.57 s  delayed 23323, failure expected
       BENCH FAIL 26652.940 ns: module 1: valid low in a link cycle without a STOP before it, 3 link cycles after the first flit of its stream, enabled and out of reset

In trials before the run, late seed 2 and bench seed 14 failed the same
way, one and two link cycles after the first INIT, and ``rejoin_late``
passed on 1.0 without the model.

The same target on the 1.1 RTL printed:

.. code-block:: text

   +test=rejoin_late +seed=13 ...                 PASS   0.68 s  delayed 49811
   +test=workload +seed=1 ...                     PASS   0.09 s  delayed 7151
   +test=module_enable +seed=5 +lag_b=120 ...     FAIL   0.25 s  delayed 16743, failure expected
       BENCH FAIL 20789.831 ns: module 1: valid low in a link cycle without a STOP before it, 142 link cycles after the first flit of its stream, enabled and out of reset

The ``module_enable`` failure has another cause, review R26. Module B's
FIFO drains from five visible entries to none over ten link cycles while
the cutter starts stores on it. The writer, which sees two free slots, holds
one for each selected store flit four core cycles before its write, and the
last entry's write pointer change then resolves one edge late. It stays in
``make eco1-late`` as a listed miss that must fail with that message. With
every synchronizer of the design under the model, ``rejoin_late``,
``module_enable`` and ``workload`` all failed on 1.1 in trials, near 1 us
into the stream, when both pointers of a transmit FIFO resolved late
together (R26).

3. Change and cones
===================

The RTL change (``eco/eco1_rtl.patch``) gives ``tx_started`` the next state
``tx_read ? (tx_fifo_data[130:128] != STOP) : tx_started`` in both modules.
``make eco1`` synthesized the patched copy with the unchanged script and
``scripts/eco_cones.py`` compared it with the 1.0 final netlist. Its report
(``build/eco1/reports/cones.txt``) printed:

.. code-block:: text

   old netlist          build/flow/final.v: 62410 cells, 44322 endpoints
   new netlist          build/eco1/synth.v: 42691 cells, 19710 endpoints
   endpoints compared   19710
   endpoints new only   0
   endpoints changed    2
     changed: u_port_a.tx_started/D
     changed: u_port_b.tx_started/D
   cells copied         17
   pins moved           2
     scan_mux_246/A1: _14130_ -> new:eco1_net_10
     scan_mux_327/A1: _14149_ -> new:eco1_net_17
   cells swept          3
     _53254_ OR2x2_ASAP7_75t_L
     _53252_ INVx1_ASAP7_75t_L
     _58127_ NAND2x1_ASAP7_75t_L

Module A takes ten cells, which rebuild the kind bits from terms of the
FIFO's read multiplexer that the 1.0 netlist has, and module B seven, two of
them inverters of 1.0 nets. In each module the new function enters the
scan multiplexer's functional input, so the chains are unchanged. A first
form of the patch took the kind from the launch register's next value,
which needed eight cells in all, but tapped the launch data multiplexer
behind the 160-load buffer tree of ``tx_read``: before routing, module B's
new path missed setup at SS by 14.7 ps. The form above keeps the
``tx_read`` decision as the last select, and its new paths had 78.4 ps of
setup slack at SS and 40.1 ps of hold slack at FF before routing.

4. ECO stage
============

``flow/eco_change.tcl`` read the 1.0 final database and its SPEF, made the
edits, and placed each new cell on the nearest run of fill wide enough for
it (19 fill cells taken), with every other cell where it was. It routed
the 42 nets that changed: the 17 new ones, the 24 nets of 1.0 that gained
a load and the one that lost it. The detailed router kept every other
wire and printed:

.. code-block:: text

   ECO: 19 fill cells taken out for 17 new cells: FILLER_18_609 FILLER_85_606 ...
   ECO: 42 nets to route: _00236_ _01906_ _02731_ _03049_ _10389_ _26115_ ...
   [INFO DRT-0199]   Number of violations = 358.
   [INFO DRT-0199]   Number of violations = 210.
   [INFO DRT-0199]   Number of violations = 208.
   [INFO DRT-0199]   Number of violations = 0.

The first iteration works over the whole die, and where its 358 violations
lay was not recorded. Some of the tapped nets are long, and each is routed
again from its new guide. The route
took 1,642 s of the stage's 2,038 s on eight threads, with a peak of 26.9
GB (1,802 s of 2,240 s and 27.1 GB in the first closing run, for the same
database). No pin lost its access point (DRT-1231), and no path failed. The
stage's own figures, from ``build/eco1/reports/eco_change_summary.txt``,
are listed below.

=============================  ===========
Figure                         Value
=============================  ===========
cells added                    17
cells removed                  3
cells resized                  0
cells moved                    0
fill cells taken               19
nets routed                    42
DRC violations after route     0
route time                     1,642 s
stage time                     2,038 s
=============================  ===========

The fill stage then put 23 fill cells into what the new cells left, so the
final database has 59,943 cells without fill (59,929 in 1.0, plus 17, less
3) and 68,352 fill cells (68,348). The synthesis of the patched copy took
42 s and the cone analysis 5 s in the closing run (44 s and 6 s in the
first). The record of the stage report (``report_stage``) stopped with a
Tcl domain error on this database in both closing runs, as it did before
routing in the trials; the stage catches it and goes on, and the summary
and the path report stand in for it. In a session of its own that read
the ECO's database with both corners and its extracted SPEF, run by hand,
``report_stage`` ran to the end, so the error comes from the state of the
ECO session and not from the database. Its cause was not traced further.

5. Timing before and after
==========================

The worst slacks of the ECO session, with the extracted SPEF of 1.0 before
and of the ECO after, each mode read in turn, are listed below in ps.

=====================  ==========  ==========
Item                   1.0         1.1
=====================  ==========  ==========
setup, func, SS        +12.2       +12.2
setup, func, FF        +216.9      +217.1
hold, func, FF         +2.1        +2.1
hold, func, SS         +15.9       +15.9
setup, shift, SS       +405.7      +405.7
hold, shift, FF        +2.1        +2.1
hold, shift, SS        +19.8       +20.1
=====================  ==========  ==========

The new paths end at the two ``tx_started`` registers. After the route the
worst of them has 35.5 ps of setup slack at SS (module B, from the read
pointer through the FIFO's read multiplexer terms) and 62.2 ps of hold
slack at FF (``tx_started`` to itself in module B).

6. Sign-off
===========

``signoff run signoff/lanner_d2d_eco1.toml`` in the closing run at
``d7d2060`` took 1,027 s and printed, among its 29 passing checks:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 127 s
           note: placement: frozen.except allows 3 changes
   PASS  crossings    12 of 12 items passed, 141 s
   PASS  bench        19 of 19 items passed, 565 s
   PASS  equiv        6 of 6 items passed, 750 s
   PASS  mutants      2 of 2 items passed, 933 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lanner_d2d_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures that it wrote equal those of the first closing run, so
``runs/signoff.csv`` did not change. On the same build, ``signoff run
signoff/lanner_d2d_eco1.toml --release`` then took 1,023 s and printed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 96 s
           note: placement: frozen.except allows 3 changes
   PASS  crossings    12 of 12 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  bench        19 of 19 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 933 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lanner_d2d_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

On the same build, ``signoff run signoff/lanner_d2d.toml --release``
gave ``SIGNOFF PASS lanner_d2d: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, its record check passing 21 of 21
against release 1.0's rows.

In the first closing run the ECO's sign-off failed one check, among 28
that passed:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 144 s
           fail unlisted/func: 60 crossings with no [[crossing]] entry: u_port_a.u_tx_fifo.storage[9][130] (core_clk) to u_port_a.tx_started (tx_clk), ...

The new logic reads the kind bits of the transmit FIFO's storage
(``core_clk``) into ``tx_started`` (``tx_clk``), a crossing that 1.0 does
not have and that the ECO's configuration did not yet list. It is
qualified by ``tx_read`` exactly as the launch data are, and commit
``f5169f6`` adds that entry to the ECO's configuration only. On that
first build, ``--release`` (30 passed, record 21 of 21) and ``make
signoff-eco1`` (7 of 7 steps) passed at ``f5169f6``, before the closing run
above repeated the whole build in one piece.

The frozen check's figures and the ECO's goals (design specification 10.3)
are listed below.

=============================  ======  ========
Figure                         Goal    Measured
=============================  ======  ========
cells added                    17      17
cells removed                  3       3
cells moved                    0       0
cells resized                  \-      0
nets rerouted                  400     200
=============================  ======  ========

The change needs 42 nets, and the detailed router moved 158 more to clear
its conflicts with them. The clock trees, their cells, places and sinks,
the pins, their order and the outline are those of 1.0.

The other figures of the ECO's sign-off run against 1.0's closing run are
listed below.

=====================================  ==============  ==============
Figure                                 1.0             1.1
=====================================  ==============  ==============
setup slack, worst (ns)                0.008101        0.0081
hold slack, worst (ns)                 0.002106        0.002106
synthesis cells                        42,773          42,756
wire length (um)                       468,987         469,338
power, workload (mW)                   168.82          168.83
IR drop, worst                         1.49%           1.49%
clock pin slew at TT (ps)              51.4            51.4
coverage, lines / branches             100 / 98.72%    100 / 98.73%
mutants, all / control                 90 / 95%        90 / 95%
bench runs                             12 pass         12 pass
=====================================  ==============  ==============

The four mutant survivors are those of 1.0 (runs/mutants.rst).

7. Project checks and lane table
================================

The project's checks passed on the ECO's final database. The lane table
is doc/lane_offsets_1_1.rst. Its worst offsets equal 1.0's: receive -94.1
ps at SS and -58.8 ps at FF, transmit -19.6 ps at SS and -11.8 ps at FF.
Eight lane entries moved by 0.1 to 0.3 ps, the largest in module B's
transmit lane 17 (-7.5 to -7.2 ps, late at SS). Clock insertion and skew
against 1.0 are listed below in ps.

=====================================  ================  ================
Figure                                 1.0               1.1
=====================================  ================  ================
core_clk insertion, SS                 309.05            308.98
core_clk skew, SS (with macros)        58.24             59.03
rx_fclk_a skew, FF                     51.75             51.80
rx_fclk_b skew, FF                     26.29             26.29
tx_clk insertion, SS                   123.84            123.84
SLVT cells                             2,014 of 62,390   2,014 of 62,404
=====================================  ================  ================

The core_clk skew moved by 0.8 ps with the rerouted signal nets beside its
leaves; its cells and wires are unchanged. Scan shift passed through the
16 chains of 1.0 (13,451 elements), X after reset passed on the ECO's
netlist, and the floorplan check passed.

8. A metal-only version
=======================

The 1.0 flow places no spare cells, so this change needed new cells in
the base layers. A metal-only version would have needed spares of the
kinds below within reach of each module's ``tx_started`` register and of
the read multiplexer terms that the cones tap, which lie in the lower
half of each module's transmit FIFO region. Module A's register stands at
(40.7, 37.5) um, with its taps between y = 2 and 37 um at x = 26 to 41
um; module B's at (85.9, 30.0) um, with its taps at x = 86 to 94 um and y =
3 to 32 um.

========  =====================================================  ======
Module    Cells, as the cones were mapped                        Count
========  =====================================================  ======
A         2 AO32x1, 1 AO21x1, 1 OA21x2, 1 AOI21x1, 2 OR2x2,      10
          1 NOR2x1, 2 INVx1
B         1 AO32x1, 2 NOR2x1, 4 INVx1                            7
========  =====================================================  ======

A spare group of about a dozen cells per module, tied off, would have
covered it: four inverters, two each of NAND2 and NOR2, and two each of an
AO32- and an AO21-class gate, placed beside the FIFO's read multiplexer of
each module. The cones were not mapped to such a set, so its count is an
estimate.

9. Not run or not judged
========================

- R26 stays open. ``module_enable`` under the late-resolution model fails
  on 1.1 and stands in ``make eco1-late`` as a listed miss that must fail;
  with the model on every synchronizer all three runs fail (section 2).
- ``rejoin_late`` runs only under the model, outside the twelve sign-off
  runs of the bench, so the sign-off's coverage and mutants do not count
  it.
- The late-resolution model ran on the RTL only, not on a netlist.
- The frozen check does not count fill cells, so the 19 fill cells taken
  and the 23 placed again are reported by the ECO stage alone.
- Where the detailed router's first-iteration violations lay was not
  recorded (section 4).
- No chip-level session has read the 1.1 views.
