=================================
Lanner-D2D design specification
=================================

1. Design
=========

Lanner-D2D is the die-to-die store bridge of a chiplet server processor. The
compute chiplet carries four bridges, one per die-to-die port, and both ends
of a link are this design. A bridge takes 64-byte stores from its mesh stop,
cuts each store into five flits and sends the flits over two PHY modules to
the far die. Stores that arrive from the far die are released to the mesh
whole and in the order in which the far end accepted them.

The bridge is implemented as one flat level, ``lanner_d2d``, in the ASAP7
PDK. Flat timing at this level is the sign-off timing, and no abstract model
stands between the units. What is visible at the ports and through the
configuration ring is specified in the Lanner-D2D interface specification.
This document gives the structure, the clocking and the floorplan, and
derives the main sizes and margins.

The main figures are listed below.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Core clock                      1.0625 GHz (0.941 ns)
Link clocks                     1.0 GHz, two modules of 20 lanes
Store rate, each direction      one store per 2.5 link cycles (section 9.2)
Release latency                 at most 11.353 ns (section 9.3)
Standard cells                  about 44,000 placed (estimate)
Memories                        20 two-port register files
Core                            206 x 138 um with a 69 x 55 um notch
Corners                         SS (0.63 V, 100 C) and FF, 5% OCV
==============================  ==========================================

2. Block diagram
================

The figure below follows the two data flows. Transmit runs from the mesh
ingress on the north edge down to the PHY pins on the south edge, and receive
runs from the south edge back up to the mesh egress.

::

    north     mesh_in_*                                     mesh_out_*
                  |                                             ^
            +-----v------+                              +-------+-------+
            | tx_ingress |                              |  rx_release   |
            +-----+------+                              +---^-------^---+
                  |                                         |       |
            +-----v------+                          +-------+-----+ |
            | tx_staging |                          |  rx_banks   | |
            | 10 x 64x64 |                          | 10 x 128x64 | |
            +-----+------+                          +-------^-----+ |
                  |                                         |       |
            +-----v------+                          +-------+--+  +-+----------+
            | tx_cutter  |                          | rx_steer +->| rx_tracker |
            | flit_crc   |                          +-------^--+  +------------+
            +-----+---^--+                                  |
                  |   |        +-----------+        +-------+-----+
                  |   +--------+ link_ctrl |<-------+  rx_decode  |
                  |            +-----^-----+        |  A and B    |
                  |                  |              +-------^-----+
                  |            +-----+-----+                |
                  |            | ring_node |                |
                  |            +-----------+                |
            +-----v-----------------------------------------+-----------+
            | d2d_port A and B    transmit FIFO, launch register        |
            |                     capture register, receive FIFO        |
            +-----+-----------------------------------------^-----------+
    south         v  tx_*_valid, tx_*_data, tx_fclk_*       |  rx_*_valid, rx_*_data, rx_fclk_*

The receive decoders pass release counts and INIT flits to ``link_ctrl``,
which holds the link state and tells the cutter which modules it may use and
which staging slots are free. The tracker commits complete stores to
``rx_release``, which reads them from the receive banks and reports each
release back to ``link_ctrl``. The ring node sits at the west edge and
passes the configuration to ``link_ctrl``.

3. Units and clocks
===================

The RTL units are listed below with their instances in ``lanner_d2d``. There
is one module per file.

==================  ====================  ==============================================  =========================
Unit                Instance              Function                                        Clock
==================  ====================  ==============================================  =========================
``d2d_port``        ``u_port_a``,         capture and launch registers, both crossing     rx_fclk, tx_clk, core_clk
                    ``u_port_b``          FIFOs, forwarded clock path
``cdc_fifo``        in ``d2d_port``       asynchronous FIFO with Gray pointers            two clocks
``tx_ingress``      ``u_ingress``         ingress register, staging slot allocation       core_clk
``tx_staging``      ``u_staging``         10 transmit banks, 64 store slots               core_clk
``tx_cutter``       ``u_cutter``          flit selection, module assignment, bank reads   core_clk
``tx_flit_writer``  ``u_writer_a``,       flit assembly with CRC, IDLE and INIT flits,    core_clk
                    ``u_writer_b``        FIFO slot count, one per module
                    in ``u_cutter``
``flit_crc``        ``u_crc`` in each     CRC generation and check                        core_clk
                    writer and decoder
``rx_decode``       ``u_decode_a``,       CRC check, flit decode, release count           core_clk
                    ``u_decode_b``
``rx_steer``        ``u_steer``           two flit writes per cycle, 4-entry conflict     core_clk
                                          queue
``rx_banks``        ``u_banks``           10 receive banks, 128 store entries             core_clk
``rx_tracker``      ``u_tracker``         128 arrival masks, head pointer, completion     core_clk
                                          check
``rx_release``      ``u_release``         bank reads, two egress holding registers        core_clk
``link_ctrl``       ``u_link``            INIT handshake, release counts, link state      core_clk
``ring_node``       ``u_ring``            ring packets, registers, crossings to core_clk  ring_clk, core_clk
==================  ====================  ==============================================  =========================

Memories, synchronizers, reset synchronizers and the forwarded clock delay
are instantiated only through the wrappers below, so that the flow can find
them by cell and the simulation can replace them.

=================  =============================================================
Wrapper            Contents
=================  =============================================================
``sram_128x64``    one ``fakeregfile_128x64`` (``u_macro``) and its output register
``sram_64x64``     one ``fakeregfile_64x64`` (``u_macro``) and its output register
``sync_2ff``       two flops per bit, for Gray pointers and level signals only
``reset_sync``     asynchronous assertion (from release 1.4 synchronized where
                   ``ASSERT_SYNC`` is set), release after two edges, held
                   inactive by ``scan_mode``
``clock_delay``    a chain of kit delay cells matched to the launch flop
=================  =============================================================

4. Pipelines
============

4.1 Receive
-----------

The receive pipeline is counted from the ``rx_fclk`` edge e0 that captures
the last flit of a store, with no contention. The register loaded at each
edge is listed below.

======  =========  ================================================================
Edge    Clock      Register loaded
======  =========  ================================================================
e0      rx_fclk    capture register
e1      rx_fclk    receive FIFO entry, write pointer advances
c1      core_clk   first synchronizer stage of the write pointer (first core edge
                   after e1)
c2      core_clk   second synchronizer stage
c3      core_clk   read stage of the receive FIFO, entry visible
c4      core_clk   FIFO output register
c5      core_clk   CRC check, sequence check and decode register
c6      core_clk   acceptance register in link control (joined, link state)
c7      core_clk   bank write register of each bank group (valid, tag, data)
c8      core_clk   bank write, the flit's arrival bit and the registered head
                   mask in the same edge
c9      core_clk   completion check and commit, bank read address sampled
c10     core_clk   SRAM output registers
c11     core_clk   egress holding register, ``mesh_out_valid`` rises
======  =========  ================================================================

The arrival bit is set only when the flit is written into its bank, and not
while the flit waits in the conflict queue. Two flits conflict only when they
fall in the same bank group (HEADER, DATA0 to DATA3) in one cycle, and the
second then waits one cycle. Because the cutter gives consecutive flits to
the modules in turn, consecutive flits on one module never share a group,
and the queue holds at most two of its four entries.

The read stage at c3 keeps a flit from leaving the FIFO in the cycles in
which a PHY reset is reaching ``core_clk``. The acceptance register at c6
is needed because acceptance depends on the restart decision of the same
cycle, and the steering stage selects each group's write from it.

The write into the banks is split over two cycles. In the first, each bank
group's write select (an AND-OR of six 128-bit sources, four queue slots and
two new flits) loads the group's bank write register. In the second, the
register drives the macro pins, up to 130 um away. With select and wire in
one cycle, these paths missed setup at SS by 31 ps after routing. The
steering stage also keeps its queue grants in registers, computed one cycle
ahead from the queue's next state, so each select starts at a register, or
one gate after the acceptance register for a new flit, instead of behind the
rank priority over the queue slots. The grants equal that priority in every
cycle, which an assertion checks in every bench run. On the final database
of runs/route_fourth.rst at SS, the paths into the bank write registers
meet with 44.1 ps to spare, those from them to the macro pins with 491 ps,
and those into the grant registers with 177 ps.

The tracker sets a flit's arrival bit from the bank write register, in the
edge that writes the bank, so a store is never committed while one of its
flits is still in a register. The steering stage is empty, for the drain of
a link restart (interface specification 4.5), only when the acceptance
registers, the conflict queue and the five bank write registers are all
empty, so the tracker's clear never starts with a write pending.

A store is committed at c9 only while fewer than two committed stores wait
for the mesh, one for each egress holding register. The loop from commit to
the mesh transfer and back to the check is about four cycles, so the two
registers carry 0.5 stores per core cycle. The rate needed is one store per
2.5 ns, which is 0.376 stores per core cycle.

The two holding registers are used in turn. A landing store is written into
the register named by the write select, which toggles with every landing,
and the mesh ports show the register named by the read select, which
toggles with every transfer. A register is valid from its load to its
transfer, and ``mesh_out_valid`` is a register of its own, loaded with the
valid bit of the register that the read select names next.
``mesh_out_ready`` therefore reaches only the selects' and valid bits'
registers, the pending count and the release count, and never the load of
the 622 data bits. ``core_rst_n`` clears both valid bits and the pending
count and sets both selects to the first register, so the selects are equal
whenever both registers are empty. The drain of a link restart (interface
specification 4.5) waits for the pending count, which counts a store from
its commit to its transfer, bank read stage included, to reach zero. Seen at the ports, a store appears in the cycle after it
lands when the mesh holds nothing, and in the cycle after the transfer of
the one before it otherwise.

4.2 Transmit
------------

The transmit pipeline runs from the ingress transfer to the pins. The
register loaded at each edge is listed below.

======  =========  ================================================================
Edge    Clock      Register loaded
======  =========  ================================================================
t1      core_clk   ingress register
t2      core_clk   staging write (data beats to banks 2b and 2b+1, header to banks
                   8 and 9, address = slot)
t3      core_clk   cutter selection (flit, module, FIFO slot reserved)
t4      core_clk   bank read address to the macros
t5      core_clk   SRAM output registers
t6      core_clk   assembled flit with CRC
t7      core_clk   transmit FIFO entry, write pointer advances
l1, l2  tx_clk     write pointer synchronizer
l3      tx_clk     launch register, ``tx_*_valid`` and ``tx_*_data`` at the pins
======  =========  ================================================================

The cutter reserves a FIFO slot at t3 and counts the flits between t3 and t7
against the free space that it sees through the read pointer synchronizer.
A transmit FIFO therefore cannot overflow, and the loop that returns a slot
sets the FIFO depth (section 9.2).

The launch register starts a module's stream only when two FIFO entries are
visible in ``tx_clk``, and from then on reads every visible entry. At the
start the second entry covers a write pointer change that the synchronizer
resolves one ``tx_clk`` cycle late, which would otherwise leave the FIFO
empty for a cycle and drop ``tx_*_valid`` on an enabled module. A stream
ends, and the next one starts with two entries again, at a reset of the
module and when the launch register takes a STOP flit (kind 2 in bits
[130:128] of the FIFO word read). Release 1.0 ended it at a reset only
(review R25).

Later in a stream the entries that the launch register sees are set by the
slot loop of section 9.2. At depth 12 the loop keeps its margin with both
pointers resolved one edge late and both pointer paths at their bound of
200 ps. Release 1.0 and 1.1 had depth 10, whose one entry of margin a late
resolution of both pointers used up (review R26).

Every SRAM output is registered next to its macro before any logic, in both
directions.

5. Memories
===========

All memories are the kit's two-port register files, with both ports clocked
by ``core_clk``. They are listed below.

=================  ======================  =====  ==========  =============  ========================
Group              Macro                   Count  Words x     Address        Instances
                                                  bits
=================  ======================  =====  ==========  =============  ========================
receive data       ``fakeregfile_128x64``  8      128 x 64    tag            ``u_banks/u_bank_0..7``
receive headers    ``fakeregfile_128x64``  2      128 x 64    tag            ``u_banks/u_bank_8..9``
transmit data      ``fakeregfile_64x64``   8      64 x 64     staging slot   ``u_staging/u_bank_0..7``
transmit headers   ``fakeregfile_64x64``   2      64 x 64     staging slot   ``u_staging/u_bank_8..9``
=================  ======================  =====  ==========  =============  ========================

Data beat ``b`` (16 bytes) is held in banks ``2b`` and ``2b+1``, and the
header (46-bit address and 64-bit byte mask) in banks 8 and 9. A read
presented in cycle t is sampled by the macro at the end of t and captured by
the wrapper's output register at the end of t+1, so the data is valid in
cycle t+2. A read in the cycle after a write to the same address returns the
new data. The design does not read and write one address in the same cycle.

The macro figures used in this document are listed below. The timing comes
from a typical-only view, so each figure that rests on it is an estimate and
carries a 10% derate.

=======================  =================  =================
Figure                   128x64             64x64
=======================  =================  =================
Footprint                8.36 x 33.6 um     8.36 x 28.0 um
Signal pins              one side, M4       one side, M4
Supply pins              M4 stripes         M4 stripes
Clock to output          218 ps (240)       218 ps (240)
Setup and hold           50 ps (55)         50 ps (55)
=======================  =================  =================

The derated value is given in parentheses.

6. Clocks, modes and resets
===========================

6.1 Clocks
----------

The clocks are listed below. All of them are asynchronous to each other,
except the forwarded clocks, which are copies of ``tx_clk``. Signals cross
between clocks only through ``sync_2ff``, through a ``cdc_fifo``, or as data
held stable under a synchronized handshake (the ring node's status copy and
configuration).

===============  ==================  ===========  ===========  ===============  ================================
Clock            Source              Period func  Period       Uncertainty      Sinks (estimate)
                                                  shift        setup / hold
===============  ==================  ===========  ===========  ===============  ================================
``core_clk``     chip PLL            0.941 ns     10.0 ns      28 / 8 ps        7,400 flops, 40 macro clock pins
``rx_fclk_a``    far die, module A   1.000 ns     10.0 ns      30 / 8 ps        1,480 flops
``rx_fclk_b``    far die, module B   1.000 ns     10.0 ns      30 / 8 ps        1,480 flops
``tx_clk``       PHY transmit PLL    1.000 ns     10.0 ns      30 / 8 ps        400 flops, two forwarded clocks
``tx_fclk_a/b``  generated from      1.000 ns     10.0 ns      30 / 8 ps        none (output ports)
                 ``tx_clk``
``ring_clk``     chip                10.0 ns      10.0 ns      30 / 8 ps        300 flops
===============  ==================  ===========  ===========  ===============  ================================

The transmit FIFO storage is written in ``core_clk`` and counts among its
sinks. The receive FIFO storage is written in ``rx_fclk``.

6.2 Modes
---------

Two modes are timed, as listed below.

=========  ============================  ==========================================
Mode       ``scan_en``, ``scan_mode``    Clocks and ports
=========  ============================  ==========================================
func       0, 0                          periods of 6.1, port budgets of 9.4
shift      1, 1                          all clock pins at 100 MHz, 5.0 ns at
                                         all ports
=========  ============================  ==========================================

6.3 Resets
----------

There are four resets (``core_rst_n``, ``phy_a_rst_n``, ``phy_b_rst_n``,
``ring_rst_n``). Each is asserted asynchronously and released through a
``reset_sync`` in each clock domain that it reaches, except that from
release 1.4 a module's reset is also asserted through synchronizers in
``tx_clk`` and in the module's core-side down state (section 13). The capture and launch
logic of a module is reset by ``core_rst_n`` and by its PHY reset together.
A PHY reset also reaches ``core_clk`` through a ``sync_2ff`` on both edges,
and clears the module's core-side state synchronously. What each reset
clears, its minimum length and the port behaviour after release are given in
the interface specification, section 5. In scan mode ``scan_mode`` holds
the synchronized resets inactive.

In the ring node, the core-side copies of CONTROL and of the RESTART
request, the request's edge detector and the synchronizer of the status
acknowledge have no reset, so they follow the ring side through a core
reset. The status copy is a four-phase handshake. The core side loads its
hold while the request, the acknowledge and a one-cycle load mark are low,
and raises the request one cycle after the load. The ring copies the hold
at the rising request. A core reset clears the load mark and the request
and stops further loads until one cycle after the release, so a hold that
the reset's assertion tears is never copied, and the ring keeps the last
snapshot taken before the reset.

7. Floorplan
============

7.1 Outline
-----------

The core is 206 x 138 um. Its south-east corner, 69 x 55 um (a third of the
width and 40% of the height), is cut out for the PHY's sideband and training
controller, which leaves an L-shaped core of 24,633 um2. The notch holds no
rows, cells, signal wires or supply straps. Tools report utilization over the
bounding box, so the project's floorplan check measures it over the L. The
outline is re-derived from the first synthesis (section 9.1).

7.2 Regions
-----------

The regions follow the two data flows, north to south for transmit and south
to north for receive. They are listed below, with x and y measured from the
south-west corner of the core.

===================  ========================================  ==============================================
Region               Extent (um)                               Contents
===================  ========================================  ==============================================
South link band      x 0 to 137, y 0 to 34                     ``u_port_a`` west, ``u_port_b`` east: capture,
                                                               launch and FIFO storage
West core            x 0 to 70, y 34 to 58                     ``u_cutter``, transmit CRC, ``u_ring`` at the
                                                               west edge
Centre core          x 70 to 137, y 34 to 86, and              ``u_decode_a``, ``u_decode_b``, ``u_steer``,
                     x 137 to 206, y 56 to 86                  ``u_tracker``, ``u_link``
Transmit banks       x 0 to 70, y 58 to 120                    ``u_staging``, two rows of five 64x64 macros
Receive banks        x 70 to 206, y 86 to 120                  ``u_banks``, one row of ten 128x64 macros
North band           x 0 to 206, y 120 to 138                  ``u_ingress`` west, ``u_release`` east
===================  ========================================  ==============================================

7.3 Pins
--------

The pins are placed by edge as listed below. Within each PHY group the
forwarded clock and the valid sit in the middle of the 20 lanes, and lane
``i`` carries flit bits ``[8i+7:8i]``.

==================  ==================================================================  =======
Edge                Order                                                               Pins
==================  ==================================================================  =======
North, x 0 to 206   ``mesh_in_*`` (west half), ``core_clk`` and ``core_rst_n``          1,250
                    (centre), ``mesh_out_*`` (east half)
South, x 0 to 137   ``tx_a_*`` and ``tx_fclk_a``, ``rx_a_*`` and ``rx_fclk_a``,          651
                    ``tx_clk``, ``tx_b_*`` and ``tx_fclk_b``, ``rx_b_*`` and
                    ``rx_fclk_b``, then ``phy_a_rst_n`` and ``phy_b_rst_n`` next to
                    the notch
West, y 0 to 138    ring ports beside ``u_ring``, then the scan ports                   74
East and notch      none                                                                0
==================  ==================================================================  =======

The north edge carries one pin per 0.165 um on average, which is about every
third M5 track. Each PHY group of 162 pins is about 34 um wide, one pin per
0.21 um.

7.4 Macro rows
--------------

The macros stand in back-to-back mirrored pairs, one in R0 with its pins to
the west and one in MY with its pins to the east, so that each channel
between pairs faces two pin edges. The channels hold the macros' input
registers, the SRAM output registers and the hold buffers. The rows are
listed below.

================  ==========================  =================================  ==================
Row               Extent (um)                 Macros                             Channels
================  ==========================  =================================  ==================
Transmit, lower   x 0 to 70, y 58 to 86       five 64x64, two pairs and one      3 of about 9.4 um
                                              single
Transmit, upper   x 0 to 70, y 92 to 120      five 64x64, two pairs and one      3 of about 9.4 um
                                              single
Receive           x 70 to 206, y 86 to 120    ten 128x64, five pairs             6 of about 8.7 um
================  ==========================  =================================  ==================

A transmit row of five macros takes 41.8 um of its 70 um, and the receive
row 83.6 um of its 136 um. The rest gives the channels above.

7.5 Capture and launch regions
------------------------------

Capture and launch flops are held within 10 um of their pins by placement
regions along the south edge. The regions are listed below.

=====================================  ==========================
Registers                              Extent (um)
=====================================  ==========================
module A launch (``u_port_a``)         x 0 to 34, y 0 to 10
module A capture (``u_port_a``)        x 34 to 68, y 0 to 10
module B launch (``u_port_b``)         x 69 to 103, y 0 to 10
module B capture (``u_port_b``)        x 103 to 137, y 0 to 10
=====================================  ==========================

7.6 Clock trees
---------------

The ``core_clk`` tree starts at the north pin and is built from SLVT
buffers, because an LVT tree put its latest sink at about 379 ps at SS,
against the 350 ps limit. The macro clock pins are driven from an early
branch about 20 ps ahead of the mean of the flops, which covers part of the
macros' hold, and hold buffers in the channels cover the rest. The two macros that face one
channel share a branch buffer in that channel, fed from a nearby net of the
tree, so the branch splits close to its macro row. Split near the root, the
branch shares little of its path with the flops' branches, and its OCV
leaves about 5 ps of macro hold uncovered at FF. The lead is 20 ps instead
of 40 ps, because the flops spread over about 60 ps and the skew with the
macro pins must stay within 80 ps. With a lead of 30 ps the routed skew was
84.4 ps (runs/route_fourth.rst). The channels keep room for the hold
buffers of the macro inputs.

Registers that the tree builder leaves on an upper level of a gated tree are
moved to the nearest leaf below it, since they arrive one buffer ahead of
their neighbours and widen the skew.

Each ``rx_fclk`` tree is local to its module. The FIFO storage hangs behind
its clock gates, which sit on a buffer of their own at the pin. Each gate
is an SLVT ICGx5 and drives its leaves of 20 flops directly, and the leaves
are BUFx16f in SLVT, which keeps the clock pin slew under 60 ps at TT. The
gate and its leaf put the storage flops late, so the capture, pointer and
reset flops hang on three levels and one pad buffer below a root buffer
beside it, and the two groups stay within the 80 ps skew. The lane inputs
have no matched delay of their own. Each input's port buffer is a hold cell
(``HB3xp67``), which gives the delay that their hold needs in shift mode,
where the inputs count from the tree's mean arrival (section 12.4). It also
moves the pin-to-flop data delay minus the insertion towards zero inside
the +/-150 ps window.

The ``tx_clk`` tree starts at its pin between the two modules. Each
module's 161 launch flops and its forwarded clock delay hang on eight SLVT
leaf buffers of about 20 sinks below a module buffer of their own, so that
data and forwarded clock share most of their clock path, and the FIFO read
logic has leaves of its own. One leaf for a module would exceed the 60 ps
clock pin slew at TT. A forwarded clock runs whenever ``tx_clk`` runs and is
not gated by a module enable or reset. It leaves through a ``clock_delay``
of three cells and an output buffer. Each data output is driven by its
launch flop's inverter, placed at the pin with nothing after it (the scan
flops have QN only). The flow picks each output's flop threshold and
inverter so that a module's outputs arrive in the narrowest band, and picks
the forwarded clock's delay cells and output buffer so that the clock
arrives 7 ps after the latest data output at SS, which centres the data in
its window (runs/tx_window2.rst).

The ``ring_clk`` tree starts at the west edge and stays in the west core.

7.7 Power grid and routing layers
---------------------------------

The use of each metal layer is listed below.

=======  ===========  ==============================================================
Layer    Direction    Use
=======  ===========  ==============================================================
M1       vertical     cell pins, supply rails along the rows
M2       horizontal   supply rails along the rows, signals
M3       vertical     signals
M4       horizontal   signals, macro signal and supply pins
M5       vertical     supply straps (crossing the macros), signals
M6       horizontal   supply straps, signals
M7       vertical     supply straps, signals, top signal layer
M8       horizontal   supply straps only
M9       vertical     supply straps only, the block's supply pins
=======  ===========  ==============================================================

The supply straps are listed below. Each pitch is that between two straps of
one net.

=======  ==========  ==========  ==============================================
Layer    Width (um)  Pitch (um)  Placement
=======  ==========  ==========  ==============================================
M1, M2   0.018       0.54        rails along the rows
M5       0.12        5.4         core, cut over the macros
M5       0.12        2.16        over each macro, to its M4 supply stripes
M6       0.288       5.4         core and macros
M7       0.544       21.6        core, cut over the macros
M7       0.544       one each    over each macro
M8       1.6         10.8        core
M9       1.6         10.8        core, the block's supply pins
=======  ==========  ==========  ==============================================

The register files draw most of the block's power, so each macro has its
own M7 strap of each net, fed from the M8 straps above it. Without them the
macro current ran sideways through the M6 straps to the nearest core M7
strap. No strap enters the notch.

8. Scan
=======

Scan uses 16 chains, each on one clock, so that no chain crosses between
clock trees. Flops are swapped to SDFH cells after the floorplan and stitched
in placement order after global placement. Once the clock trees are built,
the cts stage stitches each domain's chains again in clock tree order
(section 12.2). Clock gates take ``scan_en`` on their test enable, and reset
synchronizers stay out of the chains. The chains are listed below, with
lengths from the sink estimates of section 6.1.

==============  ===============  ==========================
Chains          Clock            Flops per chain (estimate)
==============  ===============  ==========================
0 to 9          ``core_clk``     740
10, 11          ``rx_fclk_a``    740
12, 13          ``rx_fclk_b``    740
14              ``tx_clk``       400
15              ``ring_clk``     300
==============  ===============  ==========================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. At 100 MHz the
longest chain shifts in about 7.4 us.

9. Sizes and margins
====================

9.1 Area
--------

The cell estimate by unit is listed below, at ``TX_FIFO_DEPTH`` 10 and
``RX_FIFO_DEPTH`` 8. It is replaced by the first synthesis, whose figures are
entered in the last two columns from the run table in ``runs/`` (RTL
ba9f5d5d2866). The flow synthesizes flat, so only the total is measured by
the flow; the ``d2d_port`` row is from a separate synthesis of that unit with
generic cells. The synthesized count is 1.4 times the estimate, mostly in
the FIFOs and the receive steering, and the planned size is corrected to it:
42,186 cells at synthesis and 46,244 placed before the clock tree, which
brings the block to about 50,000 cells with the trees and hold repair. The
planned size stays about 50,000 placed cells. The bank write registers of
4.1 (RTL 15312ccad0c9) add 685 flops, which gives 43,621 cells at synthesis
and 47,186 placed before the tree (runs/rx_write_path.rst). The egress
holding registers of 4.1 (RTL 4c3951234cc3) give 42,793 cells at synthesis
and 46,996 placed before the tree, and the final netlist of
runs/route_fifth.rst holds 62,390 logic cells, 11,410 of them hold buffers
from the repair of the scan shift paths, the shift-mode inputs and the
ECO's hold margin. The sign-off
configuration's limit of 100,000 cells is a ceiling on synthesis growth and
does not restate the planned size.

=================================================  ======  ======  ==========  ==========
Unit                                               Flops   Cells   Flops       Cells
                                                   (est.)  (est.)  (synth.)    (synth.)
=================================================  ======  ======  ==========  ==========
``d2d_port``, two instances                        6,500   12,400  6,904       15,000
transmit (ingress, cutter, CRC)                    1,400   4,700   n/a         n/a
receive (decode, steering, tracker, release, CRC)  3,200   11,400  n/a         n/a
link control, ring node                            450     1,500   n/a         n/a
total                                              11,550  30,000  12,755      42,186
=================================================  ======  ======  ==========  ==========

The ``d2d_port`` figure is 36 FIFO entries of about 325 cells, plus about
750 cells of capture, launch and pointer logic. Buffering, hold repair and
the clock trees are assumed to add 48% to the synthesized count, which gives
about 44,000 placed cells.

The area of cells and macros against the L-shaped core is listed below.
Flops are counted as SDFHx1 (0.3645 um2), and the other cells at an assumed
average of 0.10 um2.

=====================================  ========  ===========  ==============
Item                                   Count     Area (um2)   Placed (um2)
=====================================  ========  ===========  ==============
``fakeregfile_128x64``                 10        2,809        2,809
``fakeregfile_64x64``                  10        2,341        2,341
flops                                  11,550    4,210        8,392, all cells
other cells                            32,450    3,245        in the row above
total                                            12,605       13,542
L-shaped core                                    24,633       22,568
utilization                                      51%          60.0%
=====================================  ========  ===========  ==============

At 53% the estimate needs a core of 23,800 um2, against 24,633 um2 in the
L. The outline stays at 206 x 138 um until the first synthesis. It is then
scaled so that cells and macros fill 53% of the L, with the notch kept at a
third of the width and 40% of the height.

9.2 FIFO depths
---------------

Each direction must carry one store per 2.5 link cycles, which is one flit
per link cycle on each module. A transmit FIFO slot stays taken from its
reservation until the freed slot is seen again by the cutter. That loop is
listed below. A synchronizer stage takes one clock cycle plus the phase to
the first edge, which is half a cycle on average and a whole cycle at worst.
A synchronizer whose first stage samples a changing bit may resolve to the
old value and pass the change one edge late. Each Gray pointer path, from
its launch flop to the first synchronizer stage, is bounded to 0.20 ns by
the constraints, and about 0.14 ns was measured on the release 1.0 layout.

==============================================  ============  ==========
Step                                            Average (ns)  Worst (ns)
==============================================  ============  ==========
read pointer path into ``core_clk``             0.14          0.20
read pointer synchronizer into ``core_clk``     1.41          1.88
read pointer resolved one edge late             0             0.94
cutter selection                                0.94          0.94
four cutter stages (t4 to t7)                   3.76          3.76
write pointer path into ``tx_clk``              0.14          0.20
write pointer synchronizer into ``tx_clk``      1.50          2.00
write pointer resolved one edge late            0             1.00
launch                                          1.00          1.00
total                                           8.9           11.9
==============================================  ============  ==========

A depth of ``d`` entries carries at most ``d`` flits per loop, so the
FIFO sustains one flit per link cycle while the loop is at most ``d``
nanoseconds. ``TX_FIFO_DEPTH`` is 12, which covers the worst loop of 11.9
ns with both pointers resolved late and both pointer paths at their bound.
Depth 10 covered the loop only while neither pointer resolved late and the
pointer paths stayed short, which the earlier bound of one ``core_clk``
period did not ensure (review R26). Depth 8 carries at most 0.83 to 0.93
flits per link cycle, which is 2.7 to 3.0 link cycles per store.

A receive FIFO entry is taken from the writer's count at its write edge e1
and given back only at the ``rx_fclk`` edge whose synchronizer output shows
the read pointer past it. Counted in edges, that is the write pointer path
and its two ``core_clk`` stages, the reads up to the output register at
c4, and the read pointer path and its two ``rx_fclk`` stages. With both
pointer paths at about 0.14 ns and nominal resolution the writer sees up to
seven entries in use, so depth 8 keeps one entry spare. A flop resolves late
only when the change arrives within its aperture of the edge, and then
costs no more than a change that just missed the edge, so the count holds
under late resolution too. The bench's model, which may take any change one
edge late whatever its phase, needs up to nine entries with both paths at
their bound of 0.20 ns. The bench runs have no path delay and pass at depth
8. A write that the writer's count finds full is dropped, and the gap in
the module's sequence numbers that follows is a link error (interface
specification 4.3). The reader takes one entry per core cycle and
``core_clk`` is 6% faster than the link, so the FIFO does not fill while
``core_clk`` runs. Depth 8 is the least even depth that holds seven
entries.

The plan allows ``TX_FIFO_DEPTH`` 10 or 12 and ``RX_FIFO_DEPTH`` 6 to 12,
and release 1.2 takes 12 and 8. Only even depths are allowed, because a cyclic Gray code changes the parity of its
code at each step and so needs an even length. Together the two depths are
the sizing parameter. Each entry costs about 325 cells in each FIFO, and the
FIFO storage fills the south link band. The allowed pairs are listed below
with depth 8 and 8 for comparison. The band figure is for 137 x 34 um before
clock tree synthesis, at 75 um2 per entry (161 SDFHx1 and 164 other cells).

==========  ==========  ======================  ================  =========================
TX depth    RX depth    FIFO entry cells,       South band        Transmit link cycles
                        both modules            utilization       per store
==========  ==========  ======================  ================  =========================
8           8           10,400                  57%               2.7 to 3.0 (not allowed)
10          6           10,400                  57%               2.5 (receive count not held)
10          8           11,700                  63%               2.5 (releases 1.0, 1.1)
12          8           13,000                  70%               2.5 (release 1.2)
12          12          15,600                  82%               2.5
==========  ==========  ======================  ================  =========================

The testbench's workload run measures the rate over 1,000 stores as
``FIGURE tx_link_cycles_per_store`` and ``FIGURE rx_link_cycles_per_store``,
each limited to 2.5, without lag between the two modules. Its far die
releases a store as soon as the store's flits have arrived and reports the
release in its next flit, sooner than this design does, so its ``+lag_b``
runs do not give the design's rate against lag.

The rate against lag is measured with two instances of the design back to
back (``make back-to-back``, ``tests/back_to_back``). Both run from nominal
clocks (``core_clk`` 1.0625 GHz, ``tx_clk`` 1.0 GHz) at random phases, each
ingress offers a new store in every ``core_clk`` cycle, and each egress is
always ready. Module B's flits reach the far design the lag later than
module A's, in both directions. After 4 us of traffic the rate is counted
over 20 us, as ``tx_clk`` cycles per HEADER flit sent and ``rx_fclk_a``
cycles per store released, and every released store is compared with the
store sent. The table below gives the range over both directions and over
every run, transmit and receive together, with each flit captured one
link cycle after its launch edge (50 runs per lag) and three link cycles
after it (30 runs per lag). The figures come from ``make back-to-back`` at
commit ``5d1003b`` on the RTL of release 1.5 (runs/back_to_back.rst).

=================  ===========================  ===========================
Lag (link cycles)  Link cycles per store,       Link cycles per store,
                   captured after 1 cycle       captured after 3 cycles
=================  ===========================  ===========================
0 to 105           2.500                        2.500
110                2.500                        2.500 to 2.514
115                2.500 to 2.532               2.575 to 2.589
120                2.578 to 2.607               2.652 to 2.667
130                2.734 to 2.763               2.806 to 2.816
140                2.890 to 2.917               2.961 to 3.001
150                3.049 to 3.070               3.116 to 3.129
200                3.816 to 3.837               3.876 to 3.906
=================  ===========================  ===========================

Once the slots set the rate, a slot is held 64 times the time per store.
Less the lag and both launch-to-capture times, that leaves 42 to 46 ns in
the two designs (interface specification, section 4.8).

9.3 Release latency
-------------------

The latency from e0 to ``mesh_out_valid`` follows the receive pipeline of
section 4.1. Its budget is listed below.

=================================================  ===========  ==========
Step                                               Cycles       Worst (ns)
=================================================  ===========  ==========
e0 to e1, FIFO write                               1 rx_fclk    1.000
e1 to c1, synchronizer phase                       0 to 1 core  0.941
c1 to c11, synchronizer to egress register         10 core      9.410
total                                                           11.351
limit, 11 core cycles plus 1 rx_fclk cycle                      11.353
=================================================  ===========  ==========

The bank write registers take the core cycle that the budget kept spare for
timing repair. The worst case is then the limit itself, 1 ``rx_fclk`` cycle
plus 11 core cycles counted from e0 to the edge that loads the egress
register, with no cycle left spare. A flit that waits in the conflict queue
adds one more cycle, which the limit allows because it counts only
uncontended stores. The testbench's
uncontended latency run prints ``FIGURE release_latency_ns``, limited to
11.353. The bench measured 11.349 ns, the worst of 400 stores (run
``+test=latency``).

The budget counts e1 to c1 as at most one core cycle. It leaves out the
write pointer's path from its flop to the first synchronizer stage and that
stage's setup time, about 0.16 to 0.22 ns with the path at 0.14 ns measured
or at its 0.20 ns bound. When e1 falls that close before a core edge, c1
moves one edge later, and the store is released up to about 0.15 to
0.21 ns after the limit (11.50 to 11.56 ns). A late resolution of the last
pointer change costs at most as much, since a flop resolves late only when
the change arrives within its aperture of the edge. The bench has no path
delay, and its latency run keeps every synchronizer nominal. Under the
bench's late-resolution model, which may take any change one edge late,
the same run measured 12.288 to 12.290 ns, and 11.396 ns when only changes
within 50 ps of the edge may be late (runs/late_sync.rst). Meeting the
limit at every phase would take one receive stage out of the pipeline,
which release 1.2 does not do. The miss is listed as review R28.

9.4 Port and lane budgets
-------------------------

The port budgets are listed below. Delays against the mean clock arrival are
taken from the mean insertion of the clock tree at the port's registers.

===============================  =====  ===============================  ==============================
Ports                            Mode   Budget (ns)                      Reference
===============================  =====  ===============================  ==============================
``rx_a_*``, ``rx_b_*``           func   input 0.300 min, 0.680 max       ``rx_fclk_a``, ``rx_fclk_b``
                                                                         at the pin
``tx_a_*``, ``tx_b_*``           func   output within +/-0.050           forwarded clock at the pin,
                                                                         same edge
``mesh_*``                       func   input 0.380, output 0.420        mean clock arrival
``ring_in_*``, ``ring_out_*``    func   5.0                              mean clock arrival
other ports                      func   0.470                            mean clock arrival
all ports                        shift  5.0                              mean clock arrival
===============================  =====  ===============================  ==============================

The receive data is valid at the pins from 320 ps before to 300 ps after each
``rx_fclk`` edge. New data therefore arrives at most 680 ps after the
previous edge and holds at least 300 ps after it, which gives the input
delays above. At the capture flop, the offset of a lane is its pin-to-flop
data delay minus the clock insertion at that flop, and it must stay within
+/-150 ps at both corners. The margin left at the flop is listed below.

=================================  ==========  ==========
Item (ps)                          Setup       Hold
=================================  ==========  ==========
window at the pin                  320         300
lane offset, worst                 -150        -150
uncertainty                        -30         -8
left for flop and OCV              140         142
=================================  ==========  ==========

On transmit, each data output must lie within +/-50 ps of its forwarded
clock at the pins, on the same edge. With the forwarded clocks' 30 ps setup
and 8 ps hold uncertainty, the data may lead the clock by at most 42 ps and
lag it by at most 20 ps before OCV. The middle of that window is 11 ps ahead
of the clock, hence the aim of about 10 ps. The 5% derates on the paths
that the data and the clock do not share take part of the window from each
side. With the structure of section 7.6, about 108 ps of data path and
103 ps of clock path at SS stay unshared, and the worst output takes 34 ps
of the 62 ps window, 21 ps of it in derates (runs/tx_window2.rst). The 161
outputs of a module lie within about 7 ps of each other at SS, and the flow
places the forwarded clock by measurement. On the routed final design of
runs/route_fifth.rst the window is met with 8.1 ps of setup and 5.2 ps of
hold to spare at SS, and 11.5 and 15.3 ps at TT.

The same-edge check is set by a multicycle of 0 for setup and -1 for hold
on the transmit outputs. It rests on two facts that the testbench asserts
in every run (``tx_edge_monitor``, one instance per module): the forwarded
clock rises once in every high phase of ``tx_clk`` and falls once in every
low phase, through every reset and module enable, and valid and data change
only in the time step of a rising ``tx_clk`` edge. Two planted faults, data
launched on the falling edge and a forwarded clock stopped by the module's
PHY reset, each fail that check.

The forwarded clock delay is matched to the launch flop's clock-to-output
(SDFHx1, 67 ps at SS and 36 ps at FF). A clock gate in its place (ICGx1, 24
and 13 ps) would be 43 ps faster than the flop at SS and 23 ps at FF. At SS
that alone puts the data beyond the 20 ps of lag allowed, so a plain delay
chain is used.

The mesh budgets leave 533 ps from the input pins to the ingress register and
493 ps from the egress holding registers to the output pins, after the 28 ps
uncertainty. The ring and shift budgets are half of the 10 ns period, and the
other functional ports get half of the core period.

9.5 Clock insertion and skew
----------------------------

The insertion of each clock is at most 350 ps at SS. The skew is at most
80 ps on ``core_clk``, with the macro clock pins included, and within each
module's ``rx_fclk`` tree. The early macro branch uses part of the
``core_clk`` skew, which is shared as listed below.

=====================================  ================  ==========
Item                                   Arrival (ps)      Measured
=====================================  ================  ==========
flops, spread about their mean         -35 to +35        -35 to +23
macro clock pins, early branch         -30 to -10        -26 to -10
skew, all ``core_clk`` sinks           65 of 80          58.2
insertion, each clock                  350 at most       309.1
=====================================  ================  ==========

The measured figures come from the final design of runs/route_fifth.rst at
SS, with the extracted parasitics of the project's clock check. The macro
branch's mean runs 19.0 ps ahead of the flops' mean, against the lead of
20 ps that the tree stage aims at. The ``rx_fclk_a`` and ``rx_fclk_b``
trees measured 47.9 and 23.2 ps of skew at SS, and 51.8 and 26.3 ps at FF.

With the branch 20 ps early, the launching flop's clock-to-output and wire
must cover 43 ps at a macro input (55 ps derated hold plus 8 ps uncertainty,
less 20 ps). SDFHx1 gives 36 ps at FF, but the offset also shrinks with the
tree delay at FF, and the hold buffers in the channels make up the rest. On
the read side the macro launches 20 ps early, which leaves about 690 ps of
the core period for the wire and the setup of the SRAM output register after
the derated 240 ps clock-to-output and the 28 ps uncertainty. These figures
rest on the typical-only macro view and are estimates.

9.6 Static IR drop
------------------

The static IR drop is at most 3% of the 0.63 V supply at SS on each rail,
which is 18.9 mV on VDD and on VSS. It is measured from the block's M9 supply
pins, and the block is flat, so it holds the whole figure. The power assumed
for the analysis and the results are listed below.

=========================================  ===========================
Item                                       Value
=========================================  ===========================
ten 128x64 macros, 1.5 mW each             15.0 mW
ten 64x64 macros, 1.0 mW each              10.0 mW
macro current at 0.63 V                    39.7 mA
budget, each rail                          18.9 mV
=========================================  ===========================

Sign-off adds these figures to each macro's own Liberty power and solves
the grid at the typical corner (0.7 V). The kit's register file views
charge every clock edge on both clock pins, so each macro counts 6.9 to
7.4 mW there, and the macros draw 142 mW of the block's 169 mW in the
workload. Each macro therefore has its own M7 straps (section 7.7). The
results are listed below.

=========================================  ===========================
Result (final design)                      Value
=========================================  ===========================
block power, workload                      168.8 mW
worst drop, VDD                            10.4 mV (1.48%)
worst drop, VSS                            10.4 mV (1.49%)
=========================================  ===========================

The figures come from runs/route_fifth.rst. The first grid, with M8 and M9
at 21.6 um and no M7 over the macros, dropped 5.84% (runs/ir_grid.rst).

9.7 Threshold voltage mix
-------------------------

LVT is the primary flavour. SLVT is used only where timing repair needs it,
at most 32% of cells, which is about 14,000 of the estimated 44,000. The
project's own script measures the share on the placed design, and the
measured share is 3.2% of the logic cells of the final design (2,014 of
62,390, runs/route_fifth.rst).

10. Release 1.1
===============

10.1 Change
-----------

Release 1.1 ends a module's transmit stream when the launch register takes
a STOP flit, so that the first flit after the STOP waits for two visible
FIFO entries as after a reset (section 4.2, review R25). Only the next
state of the two ``tx_started`` registers changes:

.. code-block:: text

   release 1.0:  tx_started <= tx_started | tx_read
   release 1.1:  tx_started <= tx_read ? (tx_fifo_data[130:128] != STOP) : tx_started

The kind is taken from the FIFO word, which arrives early in the
``tx_clk`` cycle, and ``tx_read`` only selects, so the new logic adds no
level after the read decision. A first form that took the kind from the
launch register's next value reused more of the 1.0 netlist but hung the
compare behind the read decision's buffer tree, and missed setup at SS by
14.7 ps in module B before routing. At release 1.1 the RTL and bench of
release 1.0 stayed as they were, and the change was a patch applied to a
copy. Release 1.2 carries the change in the RTL itself (section 11).

10.2 ECO on the routed database
-------------------------------

The change was made as a functional ECO on the final database of release
1.0, by these steps of ``make eco1`` at the release commit (the scripts
named below are not kept after it):

1. The patched copy is synthesized with the unchanged synthesis script.
2. ``scripts/eco_cones.py`` simulates the 1.0 final netlist and the new
   synthesis with random words on every register output, macro output and
   input port, keyed by name (scan enable and scan mode held at 0).
   Register pins whose signatures differ have a changed next state. The new
   netlist's cone of each is copied back to the first nets that the 1.0
   netlist already has, or has inverted, and 1.0 gates left without a load
   are swept.
3. ``flow/eco_change.tcl`` makes these edits on the 1.0 database. Each new
   cell takes the nearest run of fill cells wide enough to hold it, and
   every other cell keeps its place. The changed nets are routed again and
   every other wire is kept. A path that the change makes fail stops the
   stage.
4. Fill, netlist, extraction, GDS and the hand-off views follow with the
   scripts of release 1.0.

The sign-off equivalence check then proves the routed netlist against the
new synthesis, register by register.

10.3 Targets
------------

The targets of the ECO are set from what the patch needs, and the sign-off
configuration of release 1.1 held them as goals on the
figures of its frozen-layout check. The cone analysis of the patch against
the 1.0 netlist gives ten new cells for module A, which rebuild the kind
bits from terms of the FIFO's read multiplexer, and seven for module B, and
three gates of the old next-state logic left without a load. The new cells
take 19 fill cells, and 42 nets change: 17 new ones, 24 released nets that
gain a load and one that loses it.

=============================  ======  =====================================================
Figure                         Goal    Basis
=============================  ======  =====================================================
cells added                    17      the 17 logic cells of the cones
cells removed                  3       the 3 swept gates
cells moved                    0       every start cell keeps its place
nets rerouted                  400     the 42 changed nets, and the nets that the detailed
                                       router moves to clear its conflicts with them. Some
                                       of the 24 tapped nets are long, and a trial route
                                       of an earlier form of the patch began its first
                                       iteration with 282 violations
=============================  ======  =====================================================

Fill cells carry no logic and the check does not count them. The fill that
the new cells take is put back by the fill stage in what they leave.

The frozen layout keeps the pins, their order, the outline, the clock
trees and the placement of every start cell. The swept gates are listed by
name as exceptions.

11. Release 1.2
===============

11.1 Change
-----------

Release 1.2 is a new netlist on the release 1.0 footprint. It closes review
R26 with ``TX_FIFO_DEPTH`` 12 and a bound of 200 ps on every Gray pointer
path (section 9.2), and it carries the launch register's restart after a
STOP of release 1.1 in the RTL itself. ``RX_FIFO_DEPTH`` stays 8. The rest
of the RTL, the flow, its margins and its settings are those of release
1.0.

11.2 Footprint
--------------

The outline, the notch, every pin's shape and place, the pin order on each
edge and the macro places are those of release 1.0, so that the chip's top
level takes the new LEF in place of the old one. The committed file
``signoff/footprint_1_0.def``, written by ``scripts/footprint.tcl`` from the
release 1.0 final database, holds the die, rows, macros and pins. The
sign-off's frozen check compares pins, pin order and outline with it, and
the project's floorplan check compares the outline polygon and every
macro's place, cell and orientation.

11.3 Spare cells
----------------

The layout carries 42 groups of spare cells for metal-only fixes. Each
group holds four ``INVx1``, two each of ``NAND2x1``, ``NOR2x1``, ``AO32x1``
and ``AO21x1``, and one ``DFFHQNx1``, all LVT, tied to its own ``TIELOx1``,
588 cells in all. The kinds follow the cones of the release 1.1 change.
The named groups are listed below, with the centre of each group in um
from the south-west corner of the die on the placed database.

==================================  ==========================================  ==========================
Group                               Place                                       Centre x, y (um)
==================================  ==========================================  ==========================
``a_launch``, ``b_launch``          launch register of module A, B              16.5, 5.4; 81.4, 5.4
``a_read``, ``b_read``              transmit FIFO read multiplexer              22.5, 21.8; 76.1, 16.9
``a_capture``, ``b_capture``        receive capture register                    54.8, 5.7; 116.5, 5.3
``a_tx_fifo``, ``b_tx_fifo``        transmit FIFO                               23.2, 25.2; 74.4, 19.4
``a_rx_fifo``, ``b_rx_fifo``        receive FIFO                                90.1, 45.7; 119.8, 26.5
``steer``, ``tracker``              receive steering, tracker                   131.4, 80.3; 86.9, 122.1
``cutter``, ``release``, ``ring``   cutter, release, ring node                  51.8, 46.5; 148.8, 123.5;
                                                                                60.3, 69.0
``g01`` to ``g27``                  added until no logic cell is more than      spread over the L
                                    20 um from a group
==================================  ==========================================  ==========================

The spares are placed after the scan chains are stitched, so no chain
reaches them, on free sites of the legal placement, and are fixed there.
Integration notes section 15 gives their names and how a metal-only change
uses them.

12. Release 1.3
===============

12.1 Change
-----------

Release 1.3 recovers the hold buffers, area and power of release 1.2 with
the RTL, bench, footprint, macro places and spare cells of release 1.2.
Release 1.2's final netlist holds 11,914 hold buffers, 18.6% of its cells
(runs/hold_buffers_1_2.rst). Release 1.3 must hold no more standard cell
area than release 1.0 (9,611.9 um2) and draw no more power (168.8 mW), and
the project aims at fewer than 3,000 hold buffers. The constraints, their
budgets, uncertainties and derates are those of release 1.2.

12.2 Scan chains in clock tree order
------------------------------------

A chain hop is a hold path in shift mode, and its launch and capture flops
see the 5% derates on the part of their clock paths that they do not share.
Two flops that split at the ``core_clk`` root differ by about 27 ps between
the early launch and the late capture path, against about 30 ps from clock
to QN at FF, so the hop needs delay even when both clocks arrive together.
Placement order put two thirds of the hops between branches on separate
branches, and they took 7,595 of release 1.2's hold buffers.

The cts stage therefore stitches the chains again on the built trees. Each
domain's elements are ordered depth first along its tree: the registers of
one leaf in a row, nearest neighbour first, and the branches below each net
in falling order of the mean arrival of their registers at FF, so that a hop
between branches is clocked no later at capture than at launch. The order
is cut into the same number of balanced chains per domain as before, no
chain ends on a first synchronizer stage, and the spare flops, which are
plain ``DFFHQNx1`` cells, stay out. Buffers that served only the old order
are removed. The new order adds about 24 mm of chain wire (50.9 mm between
neighbours against 27.1 mm), which shift at 100 MHz absorbs. Some hops are
long, between subtrees and from a chain's last element to its ``scan_out``
buffer, so ``repair_design`` runs again right after the restitch, with
placement's margins. The cts stage
writes the chains to ``chains_tree.txt``, which the scan shift test reads
with every later database and the hand-off gives as
``lanner_d2d_chains.txt``. ``chains.txt`` stays the list of the placed
database.

12.3 Hold margins
-----------------

Each repair pads hold to a margin above zero on its own estimate, and the
margin covers what the following step takes from it. The change per
endpoint is measured by ``make hold-slacks`` and ``make hold-drift``, one
corner (FF) a session, with each mode's own case analysis, over the
endpoints that had under 20 ps at the earlier step.

=====================================  ======  ==============  ==============  =======
Step (run)                             Median  5th percentile  1st percentile  Worst
=====================================  ======  ==============  ==============  =======
Tree stage to route (1.2, fourth run)  -0.26   -5.37           -8.40           -18.35
Tree stage to route (1.3 trial)        -0.20   -4.87           -8.60           -15.67
=====================================  ======  ==============  ==============  =======

The tree stage's margin is 5 ps, about the 5th percentile of that change,
so that the endpoints it pads keep positive slack after the route in 19 of
20 cases and the ECO repairs the rest on extracted wires. The ECO's margin
is 7 ps. Its worst endpoint lost 4.0 ps to the ECO's own route in release
1.2's fourth closing run and 7.95 ps in the third, and the ECO's second
round, run on the extracted result, takes what the first one leaves below
zero.

12.4 Hold cells and receive inputs
----------------------------------

Hold repair chooses the buffer with the most delay per area among those it
may use. The kit's ``HB1xp67`` to ``HB4xp67`` cells are freed for hold
repair alone (they stay out of every other optimization), and ``HB4xp67``
gives 31 to 37 ps at FF for 0.102 um2, against 12 to 15 ps for 0.073 um2
from ``BUFx2``.

In shift mode the receive inputs count from the mean clock arrival of their
tree, whose reference register is itself a capture flop, and two capture
flops share only the root of the tree. The path from the pin must then
cover the hold time, the 8 ps uncertainty and the derates of two branches,
about 21 ps at FF, while one ``BUFx2`` gives 14 ps. Each receive input's own
port buffer is therefore an ``HB3xp67``, about 12 ps slower at FF, in place
of a hold buffer behind it. The locked shift budget is unchanged.

13. Release 1.4
===============

13.1 Change
-----------

Release 1.4 makes each module's transmit pins change only at a rising edge
of ``tx_clk``, whatever the phase of a core or PHY reset's assertion or
release, and keeps every input of the launch register on timed paths
(review R29). In release 1.3 ``u_tx_rst`` asserted ``tx_rst_n``
asynchronously. ``tx_rst_n`` cleared the launch valid directly and, through
the clear pins of the transmit FIFO's read side and of ``tx_started``,
changed ``tx_read``, which the launch register's D and enable read, between
edges. A core reset also cleared the FIFO's write side at once. In release
1.4, in each module:

- ``u_tx_rst`` takes the module reset as data on both edges
  (``reset_sync`` with ``ASSERT_SYNC`` 1), so ``tx_rst_n`` is the output of a
  ``tx_clk`` register.
- ``u_phy_rst_sync`` takes the module reset (``core_rst_n`` and the PHY
  reset together) as data and has no reset of its own, so ``mod_down``
  rises two ``core_clk`` edges after a core reset as after a PHY reset.
- The transmit FIFO (``cdc_fifo`` with ``SYNC_RESET`` 1) clears its write
  side at a ``core_clk`` edge with ``mod_down`` and its read side at a
  ``tx_clk`` edge with ``tx_rst_n``. Its two pointer synchronizers have no
  reset and take the other side's zero while it is held.
- ``tx_started`` is cleared at an edge with ``tx_rst_n``.
- The launch valid has no clear and takes ``tx_read & tx_rst_n``. The launch
  data still loads with ``tx_read``, so while ``tx_rst_n`` is low it can take
  a word with valid low.

.. code-block:: text

   release 1.3:  tx_launch_valid <= tx_read, cleared by tx_rst_n
                 cleared through clear pins by tx_rst_n: tx_started, the read
                 pointers and the write pointer's synchronizer; by
                 core_rst_n_sync: the write pointers and the read pointer's
                 synchronizer
   release 1.4:  tx_launch_valid <= tx_read & tx_rst_n
                 cleared at an edge: tx_started and the read pointers while
                 tx_rst_n is low, the write pointers while mod_down is high;
                 no clear on the synchronizers

Two earlier forms were rejected. The first moved only the assertion of
``tx_rst_n`` to a ``tx_clk`` edge and kept the clears. Its path from
``u_tx_rst`` through the clear arcs and ``tx_read``'s buffer tree to the
launch data's enable missed setup at SS by 210 ps on the 1.3 layout (section
13.5). The second kept the core reset's asynchronous clear of the write
side. The review of the change found that the read side, still running for
two or three edges, could then read a stale word on an idle module, or a
word that the clear let the writer overwrite in mid-cycle (design review
R33, R34).

In release 1.4 the RTL and bench of release 1.3 stayed as they were, and
the change was the patch ``eco/eco14_rtl.patch``, applied to a copy by
``make eco14-src`` and mapped onto the 1.3 layout (section 13.4). From
release 1.5 ``rtl/`` holds it (section 14).

13.2 Transmit pins at a reset
-----------------------------

The events after a reset's assertion are counted from its arrival at the
first stages of ``u_tx_rst`` and ``u_phy_rst_sync``, which the SDC bounds to
941 ps after the pin. With e1 the first rising edge of ``tx_clk`` after that
arrival, the transmit domain behaves as listed below. A late resolution of
the first stage moves every step after it by one edge.

===========================  ==================  ==================
Event                        Nominal             First stage late
===========================  ==================  ==================
first stage takes the reset  e1                  e2
``tx_rst_n`` low             after e2            after e3
last flit launched           e2                  e3
``tx_*_valid`` low           from e3             from e4
===========================  ==================  ==================

So the far end receives two more whole flits after the assertion, or three,
each launched at an edge, and then valid low. At the pins valid falls at
most 3.94 ns after the assertion, or 4.94 ns with a late first stage.

The write side is cleared at the third ``core_clk`` edge after the arrival
(``mod_down`` after the second, the clear at the next), at least 1.88 ns
after it, and its zero reaches ``tx_clk`` through ``u_wr_gray_sync`` two
``tx_clk`` edges later. That is after e3, so the read side is cleared before
it sees the write position fall, and the flits are the module's next flits
in sequence, for a core reset as for a PHY reset. A core reset also clears
the flit writer at once, so the write of the cycle in which it arrives can
be cut short. Its pointer step is either made or not, since a Gray step
changes one bit, and only a read that a late first stage lets through at
e3 can launch that word. The far end then sees a CRC error.

The far end takes these flits in sequence like any other. The valid low that
follows on a joined module is a link error, so the far end restarts
(interface specification 4.3), releases the complete stores at the head of
its tracker and drops the rest, counting them. A store whose last flit left
before the valid fell is released whole. After a PHY reset, a store of this
end that the reset cut off restarts from its header once the module has
joined again. After a core reset this end's staging buffer is cleared, and
the far end performs a link reset when this end's first INIT arrives
(interface specification 4.6), so such stores are discarded and counted.

The release is unchanged: ``tx_rst_n`` rises two ``tx_clk`` edges after the
reset's release (three with a late first stage), and the first cycles of
interface specification 5.3 hold as before.

13.3 Reset length and power-up
------------------------------

``u_tx_rst`` and ``u_phy_rst_sync`` act only at clock edges, so ``tx_clk``
and ``core_clk`` must run while a reset is held. Four rising edges of
``tx_clk`` with the reset low bring valid low and clear the read side, and
four of ``core_clk`` clear the write side, late first stages included. The
minimum lengths of interface specification 5.2, counted only while every
clock that the reset reaches is running, hold 16 of them for a PHY reset
and 160 for the core reset.

From power-up each module's ``tx_*_valid`` is unknown until the fourth
rising edge of ``tx_clk`` with a reset held, and ``tx_*_data`` until the
first flit after the reset's release, since the launch data has no clear.
The forwarded clocks follow ``tx_clk`` from its first edge, since nothing
resets them.

``scan_mode`` holds ``tx_rst_n`` high through an OR after the synchronizer,
as in every domain, so a change of ``scan_mode`` while a reset is held
changes ``tx_rst_n`` between edges. ``scan_mode`` is a static test input and
changes only while the block is held in reset with its clocks stopped
(integration notes section 8).

13.4 Mapping onto the 1.3 layout
--------------------------------

Every changed register keeps its cell, a ``DFFASRHQNx1``, whose set pin is
tied high by a tie cell of its own. ``flow/eco_metal.tcl`` (``make eco14``)
makes the change on release 1.3's final database by queries, in each module,
as listed below.

=================================================  ================================================
Registers                                          Edit
=================================================  ================================================
``u_tx_rst.release_meta``                          D from its tie-high to ``module_rst_n``, and its
                                                   clear from ``module_rst_n`` to that tie-high
``u_tx_rst.release_out``                           clear to its set pin's tie-high
``u_phy_rst_sync`` (2)                             functional input of the first stage's scan mux
                                                   to ``module_rst_n``; clears to their tie-highs
``u_tx_fifo`` write pointers and read pointer      clears to their tie-highs
synchronizer (20)
the 22 registers on ``tx_rst_n``'s buffer tree     clears to their tie-highs
the launch valid, ``tx_started``,                  D through a spare AND with the ``tx_rst_n`` net
``u_tx_fifo.rd_position[4:0]``, ``rd_gray[4:0]``   that cleared it, after the scan mux
=================================================  ================================================

Each AND is a spare ``AO21x1`` (``A1 & A2``, with ``B`` left on the group's
tie-low) or ``AO32x1`` (``A1 & A2 & A3``, with ``A3`` joined to ``A2``), the
nearest free one to its register. That is 12 spare gates in each module, 24
of the 168 spare ``AO21x1`` and ``AO32x1`` cells, and 202 pin moves. In
shift mode ``scan_mode`` holds ``tx_rst_n`` high, so the ANDs after the scan
muxes pass the chains. A clear tied high leaves a plain D flop, which is
what the new synthesis maps these registers to (``DFFHQNx1``), and
sign-off's equivalence check proves the two netlists equal register by
register. The 164 nets whose pins change are routed again on the 1.3
final database, with the 31 kept nets whose wire meets a pin on a gcell line
away from its access point, which would stop the router with DRT-1231
(``flow/route_access.tcl``). Every other wire is kept, though the router
may move a neighbour to clear a conflict. The filler and decap cells are
taken out for the route and put back under their names in their places, as
at the release's own route, since with them the router reports spacing
faults against kept clock wires that it cannot clear. No cell, fill cell or
decap is added, moved, resized or removed.

13.5 Timing
-----------

The constraints, budgets, uncertainties and derates are those of release
1.3, and no exception is added. The new paths are the following.

- The module reset into the first stages of ``u_tx_rst`` and
  ``u_phy_rst_sync`` is an asynchronous input into a first synchronizer
  stage. It keeps the 941 ps bound that the SDC sets on the reset inputs,
  and sign-off's crossing check takes each as a synchronizer.
- From ``release_out`` through the ANDs to the D pins of the launch valid,
  ``tx_started`` and the read pointers, in one ``tx_clk`` cycle, and from
  ``mod_down`` to the write pointers in one ``core_clk`` cycle, as before.
  These are ordinary paths, which sign-off times.
- No path from ``u_tx_rst`` passes a clear arc into the launch register.
  OpenSTA leaves clear arcs out of its path search unless told to, and
  sign-off's timing does so too. ``make reset-paths`` searches from
  ``release_out`` to the launch register's 161 D pins at SS and FF, one
  corner a session, without clear arcs and with them, and fails where a
  search finds no path, where a slack is negative, or where the two worst
  paths differ. On the 1.3 layout, where the clears stand, the search
  without clear arcs finds no path and the one with them misses setup at SS
  by 209.8 ps.

13.6 Targets
------------

The targets of the change are held as goals on the figures of the frozen
check of its sign-off configuration.

=============================  ======  =====================================================
Figure                         Goal    Basis
=============================  ======  =====================================================
cells added, removed, moved    0       a metal-only change
nets rerouted                  401     the 164 nets whose pins change, the 31 kept nets
                                       routed again so that the router does not stop on
                                       them (section 13.4), and the 206 neighbours that the
                                       detailed router moved to clear its conflicts, as
                                       measured on the development run (runs/release_1_4.rst
                                       section 4)
=============================  ======  =====================================================

The frozen layout keeps the base layers (every cell and fill cell in its
place), the clock trees, the pins, their order and the outline of release
1.3's final database. The used spares join no clock tree.

14. Release 1.5
===============

Release 1.5 is the RTL of release 1.4 with the ring node's crossings
changed as section 6.3 describes (design review R42 to R46), laid out again
from the RTL by the flow of release 1.3. The footprint of release 1.0 is
held by the frozen check of the sign-off configuration (pins, their order
and the outline), and the goals on cell area and power stay those of
release 1.3.

The metal-only flow of release 1.4 (section 13.4) is not used for it, since
the ring node change needs new registers and the block is laid out
afresh. Its scripts and patch stay in the tree outside the build.

