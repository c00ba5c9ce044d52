==========================
Lanner-D2D design review
==========================

1. Method
=========

The architecture was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the first version of
the design specification. They worked concrete cases through it step by
step, recomputed its budgets across boundaries and corners, and reported
only faults that they could show with a failing case. A second review of the
revised architecture, made the same way, found R11 to R14. Both reviews
worked by reading, and no simulation or tool run was part of either, so the
figures in the failing cases are worked figures.

Each failing case below is described against the architecture as it stood
when it was reviewed. The fix is the one now held in the Lanner-D2D
interface specification or the Lanner-D2D design specification. A later
change to the architecture is reviewed in the same way and added to this
table.

2. Findings
===========

The findings are listed below with their fixes and the test or run that
covers each one.

=====  ============================================  ========  ============================================  ====================================
No.    Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ====================================
R1     Both ends leave reset together. About 20      high      An INIT carries the sender's restart number   link protocol model (make model)
       INITs are in flight when an end enters UP,              and echoes the far end's. It completes the    with two modules, skew and a lost
       and each later INIT restarts it, so no store            handshake only when it echoes the receiver's  INIT, and bench runs with the core
       is ever sent. When the ends start apart, one            current number, and store flits are taken on  resets of both ends released
       enters UP before the other has seen its                 a module only after it has joined (interface  together and apart
       INIT, and its stores are dropped.                       specification 4.3, 4.4). This replaces the
                                                               seen bit of the first fix (see R11).
R2     The transmit slot loop is 8.6 ns on average   high      The cutter reserves a slot when it selects a  bench workload run at the chosen
       and 9.6 ns at worst. At depth 8 a direction             flit and counts the flits in flight against   depths (tx_link_cycles_per_store
       carries one store per 2.77 to 2.84 link                 the synchronized free space. TX_FIFO_DEPTH    figure), and a FIFO overflow
       cycles, and at depth 6 one per 3.8, against             is 10 (or 12) and RX_FIFO_DEPTH 8 (6 to 12),  assertion in the bench
       2.5. Selecting flits on the FIFO's own full             even values only (design specification 9.2).
       flag puts four flits into one free slot.
R3     The two modules deliver the credit pointer    high      An 8-bit release count travels in HEADER,     link protocol model, and a bench run
       out of order (18, then 17). A modulo-64                 IDLE and INIT flits. A count is accepted      with skewed modules and egress
       difference then adds 63 credits, and store              only when its advance is at most the number   stalls of more than 128 stores
       s+128 overwrites store s. A 6-bit count also            of stores cut and not yet acknowledged
       cannot carry 128 releases made while the                (interface specification 4.1).
       sender's receiver is stalled.
R4     Disabling module A at full rate stops its     high      The forwarded clock runs whenever tx_clk      bench runs disabling and re-enabling
       forwarded clock with about 12 flits queued,             runs. A disabled module drains and ends with  a module at full rate, and resetting
       and the far tracker waits indefinitely.                 a STOP. A module that returns sends INIT      a module in the middle of a store
       After a module reset the far capture                    first, and the receiver takes store flits on
       register still holds an old DATA3 with a                it only after it has joined (interface
       good CRC, which a later store with the same             specification 2.4, 4.2, 4.3).
       tag takes in.
R5     SDFHx1 clock-to-output is 67 ps at SS and 36  high      The forwarded clock passes a delay matched    sign-off port timing at SS and FF,
       ps at FF, against 24 and 13 ps for ICGx1.               to the launch flop's clock-to-output. The     and the per-lane transmit offset
       With a clock gate in the forwarded clock                forwarded clocks carry 30 / 8 ps              table from the routed design
       path the data lags its clock by 55 ps at SS,            uncertainty, and the data is aimed about 10
       outside +/-50 ps, and by 35 ps more once the            ps ahead of its clock (design specification
       link clocks' uncertainty is applied.                    9.4).
R6     Valid lies outside the CRC. A valid dropped   medium    A module carries a flit in every link cycle   bench run injecting valid and
       on DATA1 of tag 20 leaves the tracker                   while it is enabled, and each flit carries a  sequence errors on each module
       waiting with every error count at zero. A               6-bit sequence number of its module. On a
       valid raised in an idle cycle repeats DATA3             joined module, valid low, a sequence gap or
       of tag 9 into a later store with the same               a repeat is a link error and restarts the
       tag.                                                    link (interface specification 3.1, 4.3).
R7     The egress ready is seen by the completion    medium    A store is committed only while fewer         bench run with random
       check one cycle late. After a stall the mesh            committed stores wait for the mesh than       mesh_out_ready, checking that no
       drops ready one cycle after the first store             there are holding registers, egress and skid  released store is lost or reordered
       is loaded, and two committed stores have no             (interface specification 4.7).
       register to go to.
R8     With 61 complete stores held by a stalled     medium    At a restart the receiver releases the        bench run restarting the far end
       egress, the far end restarts. Either the                complete stores at the head, waits for the    while the egress is stalled
       stores are lost without being counted, or               egress registers to empty and only then
       the new tag 40 overwrites the old store 40              discards the rest, counting them. The far
       while it waits.                                         end sends the discarded stores again
                                                               (interface specification 4.5).
R9     A south link band of 137 x 24 um is filled    medium    The band is 34 um tall and the core regions   CI floorplan check of placed
       to about 77% by cells before clock tree                 above it start at y = 34 um (design           utilization by region
       synthesis at FIFO depth 8, and to 113% at               specification 7.2, 9.2).
       depth 12.
R10    With the early macro clock branch split near  medium    The branch splits close to each macro row,    sign-off hold at FF, and the clock
       the root, the macros' 50 ps hold is covered             and the channels keep room for one hold       insertion and skew script
       with about 5 ps missing at FF.                          buffer per macro input (design specification
                                                               7.6).
R11    End A receives the first seen INIT of end B,  high      Restart numbers with echo. An INIT counts as  bench run with a stale INIT after a
       answers it, enters UP and sends stores from             an answer only when it echoes the receiver's  restart (CRC error on an INIT during
       tag 0. B keeps sending seen INITs until the             current restart number, and in UP a change    the handshake), and the link
       answer arrives. One of them has a CRC error             of the far end's restart number starts a      protocol model with restart numbers
       and A restarts. During the restart the next             restart (interface specification 4.4).
       old seen INIT from B sets A's seen bit and
       counts as the answer, so A enters UP again
       with tag 0 and 128 credits while B, being
       UP, ignores seen INITs. B then releases the
       new tag 5 before the new tags 0 to 4, and
       old arrival bits can complete a mixed store.
R12    Module A goes down without a STOP having      high      Joining is per module. An end enters UP once  bench run holding one module in PHY
       been received. The near end holds the PHY               one module has completed the handshake,       reset in traffic, without a STOP,
       reset while the PHY retrains, and the far               sends INIT on every enabled module that is    while the other stays up
       end sees valid low on a joined module and               out of reset, and treats valid low on a
       restarts. UP needs a seen INIT on every                 module that is not joined as no error
       joined module, which cannot come from module            (interface specification 4.3, 4.5).
       A, so the link stays down although module B
       is healthy.
R13    A CRC error hits store 5 of a stream. The     high      Stores stay in staging until the far end      bench run injecting a CRC error in a
       receiver releases stores 0 to 4 and drops 5             reports their release. On entering UP the     stream of stores, checking that each
       to 9, while the transmitter restarts only               transmitter sends again from the oldest       store is released once and in order,
       store 10, as tag 0. Newer stores are then               unreleased store, with its original tag       and a bench run with a core reset of
       released after older ones were dropped,                 (interface specification 4.1, 4.5). A link    one end in traffic, checking
       which tears the stream.                                 reset after a core reset discards the stores  RX_DISCARDS and TX_DISCARDS
                                                               in both directions and counts them
                                                               (interface specification 4.6).
R14    An asynchronous PHY reset clears the          medium    The PHY reset reaches the core clock domain   bench run asserting each PHY reset
       core_clk logic of its module while core_clk             through a synchronizer on assertion and on    at random phases of core_clk in
       runs. The bits of a FIFO output register                release, and clears the module's core-side    traffic, and the sign-off
       clear at slightly different times around a              state synchronously (interface specification  clock-domain crossing check
       clock edge, and a flit with a wrong tag can             5.1).
       be accepted.
=====  ============================================  ========  ============================================  ====================================

Later findings against the architecture, made by the protocol models and
the testbench, are listed below in the same way.

=====  ============================================  ========  ============================================  ====================================
No.    Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ====================================
R15    At start-up an INIT with restart number 0,    high      The far restart number P is held for 256      bench, every run (start-up counters
       still in flight on the lagging module,                  core cycles after each change, and an INIT    exact, stores offered before ready
       arrives after number 1 on the other module.             with another number is not processed in that  rises); ``far_restart`` (far reset
       Rule 1 reads it as a far core reset, and the            time (interface specification 4.4). The       inside the hold); link model check
       link reset discards stores that the ingress             modules are at most 200 link cycles apart.    with one lost flit
       had accepted.
R16    A joined mask that the far end sent before    high      After a STOP or PHY reset the module's bit    bench ``module_enable`` (module B
       it took this end's STOP arrives after it and            of the far joined mask is ignored for 1024    120 link cycles late, re-join INITs
       makes a re-enabled module usable while the              core cycles, and the module sends INIT until  corrupted); link unit bench
       far end drops its flits, so the far tracker             it is usable again (interface specification
       waits for flits that never come.                        4.2).
R17    The far end restarts while this end is in     high      Rule 2 also restarts an end in HANDSHAKE      bench ``far_restart`` (design in
       HANDSHAKE with a joined module and has                  once a module has joined, and an INIT with    HANDSHAKE with a joined module,
       accepted some of its stores. This end only              restart number 0 never joins a module         far restart; far end held in FRESH);
       records the new number, and the far end's               (interface specification 4.4).                link model check with one ring
       replay writes the same stores into its                                                                restart
       tracker a second time.
=====  ============================================  ========  ============================================  ====================================

The bench runs and checks that cover R1 to R14 are listed below, the runs
by the names of their plusargs in ``design.json``.

=====  =========================================================================
No.    Bench runs
=====  =========================================================================
R1     ``reset_min`` (both seeds: resets together and apart), ``far_restart``
R2     ``workload`` (tx_link_cycles_per_store), transmit slot assertions
R3     ``skew``, ``egress_stall`` (stall of more than 128 stores)
R4     ``module_enable`` (disable and enable at full rate, module reset mid-store)
R5     sign-off transmit window at SS, TT and FF and the per-lane table
       (runs/route_fifth.rst)
R6     ``link_errors`` (module A, then module B)
R7     ``egress_stall`` (random ``mesh_out_ready``)
R8     ``egress_stall`` (far restart with stores held at the egress)
R9     ``make check-floorplan`` on the placed database (runs/place_b785.rst)
R10    sign-off hold at FF, whose worst path ends on a register file's
       write data (+2.1 ps), and the clock check (runs/route_fifth.rst)
R11    ``far_restart`` (stale echo), ``link_errors``
R12    ``module_enable`` (far transmitter down without STOP), ``reset_each``
R13    ``link_errors`` (no store lost, repeated or
       reordered), ``far_restart`` (far core reset, discard counters)
R14    ``reset_min`` (PHY release swept over 16 phases), ``reset_each``, and
       the sign-off crossing check (runs/route_fifth.rst)
=====  =========================================================================

R14 is rated medium because it needs a PHY reset edge within a few
picoseconds of a ``core_clk`` edge while a flit sits in the FIFO output
register. Its result is a wrong store without any error count, so it is
covered by a bench run like the high cases.

3. Receive write path
=====================

The receive write path was changed after the routed designs missed setup at
SS on the register file write pins (runs/route_third.rst). The change adds
bank write registers and registered queue grants (design specification 4.1,
9.3). Each of its two parts was reviewed in the same way as the
architecture, by a reviewer given only the requirements and the changed
specification. The findings are listed below.

=====  ============================================  ========  ============================================  ====================================
No.    Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ====================================
R18    The last flit of a store is loaded into its   high      Steering is empty only when the acceptance    tracker model properties "clear
       bank write register in the cycle in which a             registers, the conflict queue and all five    starts with a bank write register
       restart stops acceptance. Queue and                     bank write registers are empty, so the clear  full" and "store seen complete only
       acceptance registers are then empty, so a               starts one edge after the last arrival bit    after its last bank write" (each
       steering-empty test that ignores the                    (design specification 4.1).                   fails on its self-test copy); the
       registers starts the clear in the edge that                                                           tracker's no-write-during-clear
       sets the arrival bit. Either the bit                                                                  assertion in every bench run
       survives the clear and a later store with                                                             (``far_restart``, ``link_errors``)
       the same tag is released with the old DATA3,
       or the store is dropped with all five flits
       in.
R19    The registers take the spare core cycle.      medium    None in the pipeline. The limit counts        bench ``latency`` (11.349 ns, the
       With e1 just after a core edge the release              cycles from the capture edge for a store      worst of 400 stores)
       takes 1.000 + 11 x 0.941 = 11.353 ns, the               without contention (interface specification
       limit itself, and no cycle is left for later            4.8), and the pipeline meets it exactly. The
       repair. Read from the pins instead of the               delays from the pins to the capture flops
       capture edge, the pin delays would exceed               and from the egress register to the pins
       it.                                                     belong to the port budgets (design
                                                               specification 9.4). The specification states
                                                               that no cycle is spare (9.3).
R20    Registers fenced beside their banks leave     medium    No fence. The timing-driven placer puts the   trial placement (runs/
       the select logic and the 130 um wire in one             registers between the steering logic and the  rx_write_path.rst); sign-off hold at
       cycle, which gains only about 60 ps, and                banks, so the long wire runs in the           FF in runs/route_fourth.rst
       make about 720 short flop-to-macro paths                register's own cycle and adds hold delay.
       that miss the macros' 50 ps hold at FF by               Hold on the macro inputs is repaired with
       about 32 to 35 ps each.                                 the rest at the tree stage.
R21    Under the stream rule of 4.1 a flit of        low       None in the design: the queue keeps its four  receive path unit bench
       module A never waits, so only one queue slot            slots as specified. The unit bench sends      ``queue_priority`` (two queued flits
       is ever full in the top-level bench. The                same-group flits back to back on one module,  held at once, with the grant
       rank order of the registered grants and two             which the cutter never does, and so holds     assertions on)
       waiting flits are not reached there, and the            two queued flits at once.
       grant assertion checks only single entries.
=====  ============================================  ========  ============================================  ====================================

4. Egress holding registers
===========================

The egress and skid registers were replaced by two holding registers used
in turn, after the routed design missed setup at SS from
``mesh_out_ready``, which selected the load of all 622 data bits
(runs/route_fourth.rst). Timing at the ports is unchanged (design
specification 4.1). A reviewer given only the requirements and the changed
specification found the faults below.

=====  ============================================  ========  ============================================  ====================================
No.    Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ====================================
R22    The drain waits only for the two holding      high      The drain waits for the pending count, which  bench ``egress_stall`` (far restart
       registers to be empty. Store H is committed             counts a store from commit to transfer with   with stores held at the egress, each
       in the edge in which both are empty and the             its bank read stage (interface specification  store released once and in order)
       head turns incomplete, so the tracker clear             4.5, design specification 4.1). The RTL
       starts while H is still read from the banks.            already tested that count; the wording of
       H is released after the clear, is not in the            the specification was corrected.
       release count sent with INIT, and the far
       end sends it again.
R23    ``mesh_out_valid`` is the valid bit of the    low       ``mesh_out_valid`` is a register of its own,  assertion that it equals the named
       register that the read select names, a                  loaded with the valid bit of the register     register's valid bit, every bench run
       multiplexer output that can pulse low within            that the read select names next.
       a cycle, while the interface specification
       (2.3) states that it comes from a register.
R24    The reset values of the selects are not       low       ``core_rst_n`` clears both valid bits and     bench ``reset_each`` and
       stated. With the write select reset to the              sets both selects to the first register, so   ``reset_min`` (core reset in traffic,
       second register and the read select to the              they are equal whenever both registers are    store order checked)
       first, the first store is never shown and               empty (design specification 4.1).
       the second leaves ahead of it.
=====  ============================================  ========  ============================================  ====================================

5. Launch restart after a STOP
==============================

Release 1.0 cleared the launch register's started state only at a reset.
R25 was shown by a bench case with a synchronizer model that lets a pointer
change reach the first stage at its nominal edge or one edge late, and
release 1.1 fixes it as an ECO on the routed 1.0 database (runs/eco1.rst).
The same model, and a reviewer given only the requirements and the changed
specification, then found R26, which release 1.1 does not fix and release
1.2 does (section 6).

=====  ============================================  ========  ============================================  ====================================
No.    Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ====================================
R25    Module A is disabled through the ring, sends  medium    The launch register ends its stream when it   bench case ``rejoin_late`` with the
       its STOP and holds ``tx_a_valid`` low. When             takes a STOP, so the first flit after a STOP  late-resolution synchronizer model
       it is enabled again its first INIT leaves as            waits for two visible entries, as after a     (make eco1-late): fails on the 1.0
       soon as one FIFO entry is visible in                    reset (interface specification 4.2, design    RTL, passes on 1.1, as do
       ``tx_clk``. When the write pointer                      specification 4.2). Release 1.1.              ``module_enable`` and ``workload``
       synchronizer resolves the second entry's                                                              under the same model
       change one cycle late, the FIFO reads empty
       for one cycle and ``tx_a_valid`` falls on an
       enabled module. The far end counts a link
       error and restarts the link.
R26    In steady traffic entry k is read at T. Its   medium    TX_FIFO_DEPTH 12, and every Gray pointer      the eleven design.json bench runs
       read pointer change reaches ``core_clk`` one            path bounded to 200 ps from its launch flop.  under the late-resolution model,
       cycle late, entry k+10 is written at about              Design specification 9.2 lists the loop with  rejoin_late, module_enable and
       T+7.1 and its write pointer change reaches              both pointers late and both paths at the      workload among them; make late-r26,
       ``tx_clk`` one cycle late too, so it is                 bound, 11.9 ns against 12 entries. Release    which must fail, repeats the failing
       visible only at T+11 while entries k+1 to               1.2.                                          cases on a depth-10 copy; timing
       k+9 are read by T+9. Valid falls for one                                                              report of the bound at SS
       cycle on a joined module. The same happens
       with the write pointer alone late while the
       cutter holds a slot for a store still in the
       staging read, or with pointer path delays of
       more than 0.41 ns in all, which the crossing
       bound of 0.941 ns allows.
=====  ============================================  ========  ============================================  ====================================

6. Release 1.2
==============

Release 1.2 fixes R26 with ``TX_FIFO_DEPTH`` 12 and a bound of 200 ps on
each FIFO pointer path. The bench then ran every design run under the
late-resolution model, first on the 1.1 RTL and then on 1.2
(runs/late_sync.rst), and a review given only the requirements and the
changed specification worked the changes through. The findings are listed
below. The review also found that the slot loop of design specification
9.2 adds the worst phase and a late resolution, which a real flop never
gives together, so the loop is over-counted and depth 12 holds with room.

=====  ============================================  ========  ============================================  ====================================
No.    Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ====================================
R27    A PHY reset clears the transmit FIFO's read   low       Not made in release 1.2. The write side       make late-bench: reset_min with the
       side at once, and its read pointer's jump to            should take no synchronized read position     model on every synchronizer, a
       zero reaches core_clk through its own                   outside the forward window from its last      listed miss that must fail; the five
       synchronizer, which can be one edge ahead of            read position to its write position. Listed.  design.json runs with a PHY reset
       the PHY reset's synchronizer, nominally                                                               keep its synchronizer nominal
       since the reset input path is bounded only
       to 0.941 ns, and by two edges when the
       reset's first stage resolves late. For one
       or two cycles the write side sees its old
       write position against read position zero,
       and the free-slot count goes above the depth
       or below the pending count. The flit
       writer's slot assertions fire. At the ports
       only flits in flight on the module in reset
       are lost, which the restart that follows
       covers.
R28    The latency budget counts e1 to c1 as one     medium    Not made in release 1.2: it takes one         bench latency (ideal synchronizers);
       core cycle at most and leaves out the write             receive stage out of the pipeline. The        runs/late_sync.rst for the model
       pointer path and the first stage's setup.               locked figure is the bench's, without path
       With e1 just before a core edge the store is            delay and with nominal synchronizers (11.349
       released 0.15 to 0.21 ns after the limit of             ns). Listed.
       11.353 ns. Under the bench's model, with the
       last pointer change one edge late, 12.29 ns.
R29    The launch register's valid and data are      medium    Not made in release 1.2. The launch           none yet: the bench applies resets
       reset with asynchronous assertion, so a PHY             register's reset should assert at a tx_clk    at random times but does not model a
       or core reset in mid-cycle changes tx pins              edge. The far end counts the valid loss as a  metastable capture
       inside the far end's capture window, and its            link error and restarts. Listed.
       capture register can go metastable.
R30    The receive FIFO count of design              medium    Count redone in edges (design specification   bench runs under the model at depth
       specification 9.2 took the entry to c3 and              9.2). Depth 8 keeps one entry spare at        8 (no path delay in the bench); the
       left out both pointer paths: counted in                 nominal resolution, and a flop that resolves  200 ps pointer bound at SS
       edges the writer sees up to seven entries in            late costs no more than a missed edge. Depth
       use, not five, and depth 6 does not hold                6 is no longer allowed. A write into a full
       them. Under the bench's model, with any                 FIFO is dropped and is a link error.
       change one edge late and both paths at 0.20
       ns, nine.
R31    The 200 ps pointer bound was set from the     low       The bound is set from the launch clock to     sign-off slack (path delay group)
       Gray pointer registers by name, which missed            every first synchronizer stage's D pin.       and the bound's report at SS
       the receive read pointer's top bit, kept by             Release 1.2.
       synthesis as rd_position[3].
R32    The first-cycle counts of interface           low       Not made in release 1.2. The counts should    none in the bench: a trial with a
       specification 5.3 take every reset                      allow one late edge. Listed.                  reset_sync model failed 6 of 12 runs
       synchronizer at its nominal resolution and                                                            on this check (runs/late_sync.rst)
       leave out the reset input path. A late first
       stage moves a release by one edge, and
       mesh_in_ready is then still low in the
       fourth cycle.
=====  ============================================  ========  ============================================  ====================================

7. Release 1.4
==============

Release 1.4 closes R29 with a metal-only change (design specification 13).
A review given only the requirements and the changed specification worked
its first form through at reset assertion and release, mode changes and
power-up, and the project's own path report found one more fault. The
findings are listed below against the form that they were found on, with the
fix now in the specification.

=====  ============================================  ========  ============================================  ====================================
No.    Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ====================================
R33    A core reset cleared the transmit FIFO's      medium    u_phy_rst_sync takes the module reset as      make reset-phase on the 1.4 RTL and
       write side at once, while the read side ran             data, so mod_down follows a core reset two    final netlist; make eco14-late
       on for two or three edges. With the write               core_clk edges late, and the write side is    (twelve runs and R27's case on the
       pointer's zero through its synchronizer                 cleared at a core_clk edge by mod_down        relaxed bench)
       before the reset's late first stage, a                  (design specification 13.1). Release 1.4.
       module idle at read position 5 saw a level
       of 3, raised valid at e3 and sent the old
       word at position 5.
R34    The same clear could reach the write          medium    As R33: the write pointers and tx_wr's        sign-off equiv and rtl on 1.4; make
       position before tx_wr on another branch of              position have no clear, so a cut write        reset-phase
       the reset tree, so a core_clk edge in                   changes only a free entry and one Gray bit.
       between wrote position 3's flit into entry              Release 1.4.
       0, which the read side was about to launch,
       and the launch data's D could change
       between edges.
R35    The stale read of R33 needs no late           low       Moot with R33's fix: the write side is        as R33
       resolution where the zero's path, through               cleared at least 1.88 ns after the arrival.
       two clear arcs and an untimed reset tree, is
       shorter than the module reset's path to the
       first stage.
R36    The figures of 13.2 were counted from the     low       Counted from the arrival at the first         document only
       first stage's D pin. With the 941 ps input              stages, with the pin figures beside them
       bound valid can fall 3.94 ns after the pin,             (3.94 ns, 4.94 ns late).
       4.94 ns with a late first stage.
R37    13.3 said the data pins become known at the   low       The data is unknown until the first flit      make x-reset on the 1.4 final
       fourth edge, but the launch data has no                 after the release; the core reset's 160 ns    netlist
       clear. It also gave 16 edges for the core               holds 160 edges.
       reset.
R38    13.2 said that a store cut off by the reset   low       Told apart by reset: after a core reset the   document only
       restarts from its header, which holds for a             far end performs a link reset and such
       PHY reset only.                                         stores are discarded and counted.
R39    Design specification 6.3 and integration      low       Both updated for 1.4.                         document only
       notes section 6 still said that every
       domain asserts its reset asynchronously.
R40    scan_mode reaches tx_rst_n through the OR     low       Not changed: scan_mode is a static test       document only (integration notes
       after the synchronizer, so a change of                  input, changed only with the block in         section 8)
       scan_mode while a reset is held changes                 reset and its clocks stopped. Listed.
       tx_rst_n, and the read side's clears,
       between edges.
R41    With the clears kept and only the assertion   high      The registers that the launch register        make reset-paths at SS and FF on the
       at a tx_clk edge, the path from u_tx_rst                reads are cleared at an edge through spare    1.4 final database; on the 1.3 final
       through the read pointers' clear arcs and               ANDs, and none keeps a clear pin on           database it fails as found
       tx_read's buffer tree to the launch data's              tx_rst_n (design specification 13.1).
       enable took 1,269 ps at SS against 1,059:               Release 1.4.
       the launch register would sample an input
       still settling. Sign-off's timing does not
       search through clear arcs and did not show
       it.
R42    CONTROL disables module B, which sends its    high      The core copy of CONTROL has no reset and     tests/disable_reset (24 cases, fails
       STOP. A core reset of 160 ns then gives                 follows the ring register through a core      on the earlier ring node);
       ``cfg_tx_enable`` = 3 for two core cycles               reset (design specification 6.3).             ring_node_tb
       after the release, since the core copy of
       CONTROL was reset to "enabled": module B
       sends INIT, INIT, STOP about 8 ``tx_clk``
       cycles later, and the far end takes the INIT
       as a link reset.
R43    A core reset asserted after the status loop   high      A four-phase request and acknowledge. The     ring_node_tb: hold stable for 15 ns
       toggled its flag and before the ring copy.              hold loads only while the loop is idle, the   at every copy, and core resets 0 to
       The reset cleared the flag and the                      acknowledge synchronizer has no reset, and    64 core cycles after a load; both
       acknowledge synchronizer, so the hold                   a core reset freezes the hold (design         fail on the earlier ring node
       reloaded the cleared status at every core               specification 6.3).
       edge while the ring side copied it: a read
       could return bits of two snapshots.
R44    A RESTART request whose core copy had risen   medium    The core copy of the request and its edge     ring_node_tb: 25 reset offsets, one
       when a core reset asserted, before the ring             detector have no reset.                       pulse each; fails on the earlier
       saw the acknowledge. The reset cleared the                                                            ring node
       copy, the ring's request stayed high, and
       the release gave a second ``cfg_restart``.
R45    With R43's first form, which gated the        medium    The request rises one cycle after the load,   analysis only, since a zero-delay
       hold's load with the synchronized reset, a              and the reset clears the load mark before     simulation cannot tear a register
       core reset asserted inside the setup window             it does, so a torn hold is never copied.
       of a load edge could tear the hold, and the
       flag's reset then made the ring copy it.
R46    Interface specification 6.3 gives STATUS      low       6.3 says that a read in a core reset          document only
       [7:6] as a module in its PHY reset or                   returns a snapshot from before it, in which
       ``core_rst_n``, while a read in a core                  [7:6] shows PHY resets only.
       reset returns a snapshot taken before it,
       so [7:6] never shows the core reset.
=====  ============================================  ========  ============================================  ====================================

R29 is closed by release 1.4 (``make reset-phase``: on release 1.3's RTL
and final netlist 88 transmit pin changes off the ``tx_clk`` edge in 69
cases, on 1.4's none). R27 is closed in release 1.4: the read pointer's zero
now leaves ``tx_clk`` at e3 at the earliest and reaches ``core_clk`` no
earlier than the third ``core_clk`` edge after the assertion, when
``mod_down`` has risen even with a late first stage, and R27's case passes
on the 1.4 RTL under the model (``make late-bench``). ``make late-r27``
restores release 1.3's reset timing on a copy and keeps R27's case there as
a run that must fail. R28 and R32 do not move. The review also found these parts of the
change sound: the edge counts of 13.2 against the RTL, a PHY reset's write
side clear, which leaves about 0.9 ns of margin, the release, resets at
their minimum length with the clocks stopped part of the time and repeated
soon after a release, power-up with the resets held, and the launch valid's
place on its chain.

8. Checked and found sound
==========================

The reviewers also worked the following parts through and found no fault:

- the steering conflict queue, which holds at most two entries at any offset
  between the modules, and the steering write rate,
- receive FIFO occupancy (about three entries), and the release latency
  against its limit of eleven core cycles plus one ``rx_fclk`` cycle,
- tag wrap against the 128 tracker entries, and the 64-slot staging buffer,
- macro sizes and timing, the macro rows and channels, and the pin counts on
  every edge,
- the receive window against the +/-150 ps lane budget, and the mesh and
  ring port budgets,
- the SRAM read and write paths with the 10% derate,
- ``core_clk`` insertion and skew, static IR drop and the SLVT share.
- the egress holding registers: 0.5 stores a cycle with ready high or
  toggling, store order and the release count, and a landing in the edge of
  a transfer from the other register.

The reviews of the receive write path also found these sound:

- throughput, since the bank write registers never stall and the steering
  stage writes two flits per core cycle against the 1.88 needed,
- release order, the non-tearing release and the one-cycle completion check,
- a core reset in mid-traffic, which clears the write register valids with
  the tracker's masks, and the first cycle after it,
- the registered grants at reset release, and slots whose group registers
  hold old values while they are not valid,
- the new path into the grant registers, about ten gate levels local to the
  centre core.

The review of release 1.2 also found these sound:

- ``TX_FIFO_DEPTH`` 12 in a timing model of the FIFO over 40 phases, with
  late resolution at probability 0, 0.5 and 1 and pointer paths of 0 and
  0.2 ns, where depth 10 drops valid as R26 says,
- the launch register's start on two visible entries against one late
  write pointer change at the start of a stream,
- the slot loop's reservation at t3 and the cutter stages t4 to t7, with
  core rows at 0.941 ns and link rows at 1.0 ns,
- the south band at depths 12 and 8,
- the receive FIFO at a PHY reset, whose write pointer jump is removed by
  the synchronous clear, and the order of the two sides' reset releases,
- the precedence of the 200 ps bound over the one-period crossing bound in
  both modes, with the hold checks still removed.
