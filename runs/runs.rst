=========
Flow runs
=========

1. Runs
=======

Each run that decided something is listed below, with its record. The state
is the RTL's SHA-256 over ``rtl/*.v`` in name order, since the runs predate
the commits of that RTL. Slack is at SS in ps, from placement-based parasitics
with ideal clocks before the tree, and hold is at FF. Area is that of the standard cells in
um2 (macros add 5,149.8 um2), and cells counts the standard cells without taps
and end caps. A dash means that the stage did not produce the figure.

=====================  ============  ==============  =======  ========  ======  ========  =====  ======  ======
Record                 State         Stage reached   WNS      TNS       Hold    Overflow  DRC    Area    Cells
=====================  ============  ==============  =======  ========  ======  ========  =====  ======  ======
pdn_m7_straps          a87351d225b8  power grid      \-       \-        \-      \-        \-     \-      \-
                                     (PDN-0179)
place_first            a87351d225b8  setup repair    -910.7   -350013   \-      \-        \-     \-      \-
                                     (stopped)
gpl_legalize           3ba5c37ec3dc  global place    \-       \-        \-      \-        \-     \-      \-
                                     (DPL-0036)
place_b785 repaired    b785d6ba45f8  placement       -78.6    -15846    -13.7   0         \-     8476    46,649
place_b785 held        b785d6ba45f8  placement       -169.1   -41944    -13.7   \-        \-     8411    46,460
place_b785 left out    b785d6ba45f8  placement       -169.1   -32997    -13.7   0         \-     8409    46,431
place_955b             955b5ea218fa  placement       -231.6   -33113    -14.0   0         \-     8424    46,607
place_955b (rebuilt)   ba9f5d5d2866  placement       -156.3   -31103    -14.3   0         \-     8392    46,244
cts_first              ba9f5d5d2866  clock tree      -171.8   -47731    -96.5   \-        \-     9754    60,979
                                     (trial)
tree_planned           ba9f5d5d2866  clock tree,     +1.1     0         +1.8    \-        \-     9197    54,655
                                     repaired
route_first            ba9f5d5d2866  GDS, sign-off   -35.2    -868.7    -12.2   0         34     9197    57,083
                                     (ECO stopped)
route_second           ba9f5d5d2866  route, ECO      -31.6    -1105.9   -12.5   0         0      9252    57,762
                                     (DRT-1231)
route_third            ba9f5d5d2866  GDS, whole      -23.1    -182.7    -1.4    0         0      9181    58,437
                                     sign-off
tx_window              ba9f5d5d2866  repair          \-       \-        \-      \-        \-     \-      \-
                                     (trials)
tx_window2             ba9f5d5d2866  repair, band    \-       \-        \-      \-        \-     \-      \-
                                     route (trials)
eco_incremental        ba9f5d5d2866  ECO (stopped,   \-       \-        \-      \-        \-     \-      \-
                                     DRT-1231)
route_fourth           15312ccad0c9  GDS, whole      -15.6    -627.5    -0.4    0         0      9881    63,507
                                     sign-off
rx_write_path          15312ccad0c9  placement       +1.1     0         -14.2   \-        \-     8652    47,186
                                     (trials)
tree_receive           0e40314a713a  clock tree,     \-       \-        \-      \-        \-     \-      \-
                                     global route
                                     (trials)
route_fifth            4c3951234cc3  GDS, whole      +12.2    0         +2.1    0         0      9732    62,390
                                     sign-off
                                     (twice)
eco1                   c37301cd1d3e  ECO on 1.0 to   +12.2    0         +2.1    0         0      9733    62,404
                                     GDS, sign-off
release_1_2            22aab0966f46  GDS, whole      +11.3    0         +0.03   0         1      9972    63,667
                                     sign-off
                                     (fails)
release_1_2 second     22aab0966f46  ECO route       -14.8    \-        -12.1   0         0      \-      58,797
                                     (stopped)
release_1_2 third      22aab0966f46  GDS, whole      +15.0    0         -0.95   0         0      9983    63,821
                                     sign-off
                                     (fails)
release_1_2 fourth     22aab0966f46  GDS, whole      +4.1     0         +3.1    0         0      10003   64,103
                                     sign-off
                                     (passes)
release_1_3 trial      22aab0966f46  ECO on 1.2's    +9.9     0         +6.5    0         0      \-      51,378
                                     tree database
release_1_3 first      22aab0966f46  GDS, whole      +9.9     0         +6.5    0         0      9307    53,881
                                     sign-off
                                     (fails)
release_1_3            22aab0966f46  GDS, whole      +15.9    0         +2.1    0         0      9312    53,906
                                     sign-off
                                     (passes)
release_1_4 dev        ad2b45e47821  metal-only      +15.3    0         +2.1    \-        0      9312    53,906
                                     change on 1.3,
                                     sign-off open
release_1_4            ad2b45e47821  metal-only      +15.3    0         +2.1    \-        0      9312    53,906
                                     change on 1.3,
                                     whole sign-off
                                     (open)
release_1_5            2992593820fe  GDS, whole      +9.8     0         +5.0    0         0      9284    53,485
                                     sign-off
                                     (passes)
=====================  ============  ==============  =======  ========  ======  ========  =====  ======  ======

The worst setup slack of the ``place_b785`` and ``place_955b`` rows is on the
transmit outputs, whose forwarded clock has no matched delay before the tree
is built. Without them, core_clk has -0.4, -86.6, -0.2, +0.2 and +0.1 ps in
those runs, and every other clock meets setup. The last row is the same
flow rebuilt on a newer RTL, with the figures of ``build/flow/reports``. The
``rx_write_path`` row gives core_clk alone, for the same reason (the
transmit outputs read -166.9 ps before the tree there). Overflow is that of
a global route of the placed database, and no detailed route or DRC has run.

RTL freeze stood at commit ``bd0593a`` (RTL hash ba9f5d5d2866), the RTL of
every run from ``place_955b (rebuilt)`` to ``route_third``. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test,
and CI runs coverage. The first change after it is the receive write path
of commit ``145f287`` (RTL hash 15312ccad0c9), whose reason is the setup
miss of ``route_third`` (``rx_write_path.rst``).

2. Records
==========

- ``pdn_m7_straps.rst``: vias between M6 and M8, and the M7 straps.
- ``place_first.rst``: the first placement, unbuffered enables and the serial
  CRC.
- ``gpl_legalize.rst``: cells in the notch, channel blockages and a legal
  database for CI.
- ``place_b785.rst``: transmit outputs in setup repair, and the placed figures
  by clock and by unit.
- ``place_955b.rst``: the current flow from a clean start, stage times and
  the placed figures that the clock tree stage starts from.
- ``cts_first.rst``: a first trial of the stock tree builder, and what the
  planned clock structure must fix.
- ``tree_planned.rst``: the planned trees, the trials that decided them,
  the forwarded clock outputs and the hold repair of the scan paths.
- ``signoff_logic.rst``: the crossing entries and the logic checks on the
  placed trial database.
- ``route_first.rst``: the first pass through routing, GDS and the whole
  sign-off run, with the project's own checks on the final database.
- ``ir_grid.rst``: the drop at the macros and the grid that fixed it.
- ``route_second.rst``: ``make signoff`` from a clean checkout with the new
  grid, trees and repair, the ECO route's DRT-1231, and sign-off of the
  routed database.
- ``route_third.rst``: the first whole ``make signoff`` from a clean
  checkout, with the ECO's full reroute, the sign-off verdict, the own
  checks and the floorplan check's fix.
- ``tx_window.rst``: the transmit window's causes, and the shared launch
  leaves and trims that the flow now has, tried at the repair stage.
- ``rx_write_path.rst``: the receive write path's setup miss, three RTL
  variants at placement, and the bank write registers with registered
  queue grants that the RTL now has.
- ``views_check.rst``: the hand-off views, two faults of the Liberty
  sessions, and the Liberty compared with the block's own timing.
- ``eco_incremental.rst``: the cause of DRT-1231 in an ECO route that keeps
  the untouched wires, and the ECO that routes only the changed nets (not
  yet routed to its end).
- ``route_fourth.rst``: the whole ``make signoff`` of the new receive write
  path, with the verdict, the own checks and the misses that remain.
- ``tx_window2.rst``: the transmit window broken down item by item at SS,
  and the launch leaves, inverters at the pins and forwarded-clock trims
  that took it to +6 ps or more on estimated and band-routed parasitics.
- ``tree_receive.rst``: the receive trees' gates and leaves, the capture
  tree's pad and the macro lead, tried at the tree stage and after a global
  route, and the hold repair of shift mode.
- ``route_fifth.rst``: the whole ``make signoff`` of the egress holding
  registers, the new receive trees and the shift hold repair, with the first
  ECO routed incrementally to its end, and its repeat at ``94fb1b3``, the
  closing run.
- ``eco1.rst``: release 1.1, the launch register's restart after a STOP:
  the bench case that fails on 1.0 under late synchronizer resolution, the
  functional ECO on the 1.0 database, its sign-off, the closing run that
  built and signed off both releases in one piece at ``d7d2060``, and the
  miss (R26) that the same model shows on 1.1.
- ``late_sync.rst``: the twelve sign-off bench runs under the late
  synchronizer model, their failures on the 1.1 RTL (R26), the results on
  1.2, the faults that the model found (R27, R28) and the runs that must
  fail.
- ``hold_buffers_1_2.rst``: the hold buffers of release 1.2's final
  database by class and pass (``make hold-table``), the cause of each class
  and the fixes taken into release 1.3.
- ``release_1_3.rst``: the trial of the fixes on release 1.2's tree
  database, the first whole run of release 1.3 at ``9a5e096`` (slew on
  chain nets and the goals' pending rows failing), and the closing run at
  ``770d16a``: SIGNOFF PASS with both goals and 1,718 hold buffers.
- ``release_1_4.rst``: release 1.4, the transmit reset at a ``tx_clk``
  edge: the reset-phase check failing on 1.3, the first form's clear-arc
  path (-209.8 ps at SS), the second form's equivalence failure and the
  review, and the development run of the metal-only change on 1.3's final
  database (two routes stopped, then 0 violations) with its sign-off, open
  on the locked bench's six runs, and the closing run from a clean clone
  of ``c07d1ea``, which rebuilt both databases byte for byte (1.4 open,
  ``--release`` failing on the same four checks).
- ``release_1_5.rst``: release 1.5, the ring node's core reset crossings,
  the store rate against lag under the bench's far die and the closing run
  of the layout from the RTL.
- ``back_to_back.rst``: the store rate against lag with two designs back to
  back, at two flight times, which replaced the far die's figures in the
  documents.
- ``release_1_2.rst``: the four whole ``make signoff`` runs of release
  1.2. The first, at ``dd7d312``: its ECO route (DRT-1231 twice, then the
  full route), three sign-off failures and the core_clk skew miss, and the
  changes made at their causes. The second, at ``18a1cc2``, stopped in its
  ECO route, and the cause of DRT-1231 read from both routed databases and
  the router's source. The third, at ``bbd6c88``: one ECO route attempt
  with no stop, sign-off failing only on 0.95 ps of hold at FF, the
  core_clk skew set by the register file branches, and the ECO's second
  round tried on its result. Then the tree's balancing by pads at a kept
  tap, and the fourth run, at ``262d392``: SIGNOFF PASS, core_clk skew
  58.4 ps, and the ``--release`` run on its build.

The placement picture ``place.png`` is drawn from the ``place_955b`` run by
``make picture``, and ``final.png`` from the final database of the
``release_1_3`` run by ``flow/picture.tcl`` (``make picture-final``
on that run's build), which also draws ``layout.png`` from it with routing,
supply nets and fill hidden. From
``tree_planned`` on,
slack comes from extracted or estimated parasitics with propagated clocks.
The ``route_first`` and ``route_second`` rows give the routed database's
setup at SS and hold at FF, before any ECO, and the ``route_third`` and
``route_fourth`` rows the register setup at SS and hold at FF that sign-off
read on the final database after the ECO (their transmit windows, -31.2 and
-17.1 ps, are in the records), as does the ``route_fifth`` row, whose
transmit window met with +8.1 ps at SS. Their cells are the
logic cells of the final netlist, and their area that of the standard cells
before fill. ``runs/signoff.csv`` holds the figures of the closing
``release_1_3`` sign-off run under the name ``lanner_d2d``, written
by ``signoff run --record`` (``SIGNOFF_RECORD=1 make signoff``), and those
of the ``eco1`` sign-off run under its configuration's name (release 1.0's
``route_fifth`` figures are in that file at ``a89cfaa``). The ``eco1`` row's state is the hash
of the patched copy's RTL, and its slack is sign-off's on the ECO's final
database. The ``release_1_2``, ``release_1_2 third``, ``release_1_2 fourth`` and ``release_1_3`` rows give sign-off's
register setup at SS and hold at FF on the final database, and the
``release_1_2 second`` row the routed database's figures before its ECO,
at both corners in one session. The ``release_1_3 trial`` row gives the
ECO's own figures on its extracted result, both corners in one session,
and cells from the flow's final report. The ``release_1_4 dev`` and ``release_1_4``
rows' state is the hash of the patched copy's RTL, their setup and hold are the
final stage's at SS and FF on the changed database (sign-off: transmit
window +6.4 ps), and they have no overflow figure, since the change routes
globally only the nets it changed. The two final databases are the same
file (SHA-256 ``4df6071ebdbd257e``).
