==============================
Lanner-D2D integration notes
==============================

1. Design
=========

Lanner-D2D is the die-to-die store bridge of the compute chiplet. The
chiplet carries four instances, one per die-to-die port, and the far end of
each link is also a Lanner-D2D. Each instance sits between a mesh stop on its
north edge and a PHY with two modules on its south edge. The PHY's sideband
and training controller is placed in the notch at the south-east corner of
the block.

The block is delivered as one hard macro, ``lanner_d2d``, built flat with
``TX_FIFO_DEPTH`` = 12 and ``RX_FIFO_DEPTH`` = 8 from release 1.2 (10 and
8 in releases 1.0 and 1.1). The hand-off views are built for these values,
so the chip must keep them. The port behaviour and
the registers are specified in the Lanner-D2D interface specification, and
the clocking, floorplan and budgets in the Lanner-D2D design specification.

The figures in these notes come from the final database of the closing
run, a whole ``make signoff`` from a clean checkout of commit ``94fb1b3``
(runs/route_fifth.rst), and from the views built from that database.
Section 13 lists what is estimated or open, section 14 what release 1.1
changes, section 15 the spare cells and section 16 what release 1.2
changes, with its own figures.

2. Outline
==========

The block is an L: its bounding box with the notch cut out of the
south-east corner. Its coordinates are listed below in um, from the
south-west corner of the die, as read from the final database.

=========================  ==================================================
Item                       Value
=========================  ==================================================
bounding box               (0, 0) to (200.88, 133.92)
notch                      (133.92, 0) to (200.88, 54.00), 66.96 x 54.00
outline vertices           (0, 0), (133.92, 0), (133.92, 54.00),
                           (200.88, 54.00), (200.88, 133.92), (0, 133.92)
area of the L              23,286.0 um2
rows                       1.08 um inside every edge of the L
=========================  ==================================================

The notch holds no rows, cells, signal wires, supply straps or pins of the
block, and the LEF leaves it free on every layer, so the chip may place and
route there on every layer. Over the L the LEF obstructs every layer from M1
to M9, and the chip routes nothing across the block. The Liberty area is
that of the bounding box (26,901.9 um2).

3. Pins
=======

Signal pins lie on the north, south and west edges. The east edge and the
two edges of the notch carry none. The pins by edge and layer are listed
below.

=======  =====  ==========================  =====
Edge     Layer  Shape (um)                  Pins
=======  =====  ==========================  =====
north    M5     0.024 wide, 0.240 deep      1,250
south    M5     0.024 wide, 0.240 deep      651
west     M4     0.240 deep, 0.024 wide      74
=======  =====  ==========================  =====

The groups on each edge are listed below with the centre coordinate of
their first and last pin, x on the north and south edges and y on the west
edge. Every other position is in the LEF.

=======  ====================================================  ===================
Edge     Pins, in order                                        From, to (um)
=======  ====================================================  ===================
north    ``mesh_in_valid``, ``mesh_in_ready``                  0.060, 0.252
north    ``mesh_in_addr``                                      0.396 to 7.548
north    ``mesh_in_mask`` and ``mesh_in_data``, interleaved    7.740 to 99.372
north    ``core_rst_n``, ``core_clk``                          99.948, 100.956
north    ``mesh_out_valid``, ``mesh_out_ready``                101.532, 101.676
north    ``mesh_out_addr``                                     101.820 to 109.020
north    ``mesh_out_mask`` and ``mesh_out_data``, interleaved  109.164 to 200.796
south    ``tx_a_data``, ``tx_a_valid``, ``tx_fclk_a``          0.108 to 32.364
south    ``rx_a_data``, ``rx_a_valid``, ``rx_fclk_a``          32.556 to 64.812
south    ``tx_clk``                                            65.436
south    ``tx_b_data``, ``tx_b_valid``, ``tx_fclk_b``          66.012 to 98.268
south    ``rx_b_data``, ``rx_b_valid``, ``rx_fclk_b``          98.460 to 130.764
south    ``phy_a_rst_n``, ``phy_b_rst_n``                      131.340, 132.348
west     ``scan_in``                                           34.140 to 37.980
west     ``scan_en``, ``scan_mode``                            38.220, 38.508
west     ``scan_out``                                          38.748 to 42.588
west     ``ring_clk``, ``ring_rst_n``                          42.876, 43.116
west     ``ring_node_id``                                      43.356 to 44.124
west     ``ring_in_valid``, ``ring_in_data``                   44.412 to 48.492
west     ``ring_out_valid``, ``ring_out_data``                 48.780 to 52.860
=======  ====================================================  ===================

In each PHY group the forwarded clock and the valid sit in the middle of the
20 lanes (``tx_fclk_a`` at 16.140 and ``tx_a_valid`` at 16.332, for
example), and lane ``i`` carries bits ``[8i+7:8i]``.

4. Clocks
=========

The clocks are listed below. All of them are asynchronous to each other,
except ``tx_fclk_a`` and ``tx_fclk_b``, which are copies of ``tx_clk`` made
inside the block. All of them must run during a reset (interface
specification, section 5.2). The insertion is the Liberty's clock tree path
from the pin to the registers, latest at SS and earliest at FF, without
derates or port driver.

==================  ====================================  ==========  ====================
Clock               Source                                Frequency   Insertion (ps),
                                                                      SS max, FF min
==================  ====================================  ==========  ====================
``core_clk``        chip PLL, shared by the four bridges  1.0625 GHz  262.9, 133.7
``tx_clk``          the PHY's transmit PLL                1.0 GHz     110.8, 43.8
``rx_fclk_a``       PHY module A, from the far die        1.0 GHz     173.5, 74.3
``rx_fclk_b``       PHY module B, from the far die        1.0 GHz     144.9, 71.8
``ring_clk``        chip                                  100 MHz     127.8, 68.4
``tx_fclk_a``       output, from ``tx_clk``               1.0 GHz     section 5.1
``tx_fclk_b``       output, from ``tx_clk``               1.0 GHz     section 5.1
==================  ====================================  ==========  ====================

With the block's derates and port drivers, as signed off, the ``core_clk``
insertion is 309.1 ps at SS against a limit of 350 ps (runs/route_fifth.rst).
In shift mode every clock pin is driven at 100 MHz by the test clock.

5. PHY connection
=================

5.1 Transmit and the forwarded clocks
-------------------------------------

Each module's ``tx_*_valid`` and ``tx_*_data`` change on a rising edge of
``tx_clk`` and leave with the forwarded clock ``tx_fclk_*`` of the same
edge. At the block's pins every one of the 161 outputs of a module must lie
within +/-50 ps of its forwarded clock at SS and at FF. The per-lane figures
are in the Lanner-D2D lane offsets (doc/lane_offsets.rst), with the worst
output at -19.6 ps at SS and -11.8 ps at FF (``tx_b_data[96]``).
``tx_fclk_*`` runs whenever ``tx_clk`` runs and is never stopped by a
module enable or a reset.

A timing model cannot carry a generated clock. The Liberty therefore gives
the transmit outputs as clock-to-output arcs from ``tx_clk`` and each
forwarded clock as a combinational arc from ``tx_clk``. The figures of the
SS and FF models at a 4 fF load outside the pin are listed below, read as a
timer reads them, with each output pin's own capacitance added to the
load.

================================  =========  =========  =========  =========
Arc (ps)                          SS rise    SS fall    FF rise    FF fall
================================  =========  =========  =========  =========
``tx_clk`` to ``tx_fclk_a``       195.0      211.8      115.4      120.3
``tx_clk`` to ``tx_a_*``          180.9 to   180.4 to   105.8 to   106.3 to
                                  190.8      190.0      112.5      112.8
``tx_clk`` to ``tx_fclk_b``       197.5      213.4      113.1      117.5
``tx_clk`` to ``tx_b_*``          179.5 to   178.2 to   101.6 to   102.3 to
                                  192.2      191.4      111.0      110.8
================================  =========  =========  =========  =========

The chip constrains the forwarded clocks as follows.

1. Each forwarded clock is created as a generated clock on the block's pin,
   divided by 1 and combinational, with the block's ``tx_clk`` pin as its
   source (``create_generated_clock -combinational -divide_by 1 -source
   [get_pins u_d2d/tx_clk] [get_pins u_d2d/tx_fclk_a]``).
2. The generated clock is propagated over the chip's route to the PHY's
   transmit clock pin of that module.
3. The module's valid and data are checked against it at the PHY's pins on
   the same edge, with a multicycle of 0 for setup and -1 for hold on those
   pins. The reason is that of the block's own constraints: data and
   forwarded clock leave on one ``tx_clk`` edge, and the PHY samples the
   data with that edge.
4. The window at the PHY's pins is the PHY's own requirement. The block
   delivers +/-50 ps at its pins, and the chip's routes of a module's 161
   outputs and its forwarded clock must be matched to within the rest.

5.2 Receive
-----------

The far die's valid and data must be stable at the block's pins from
320 ps before to 300 ps after each rising edge of ``rx_fclk_*`` at the
block's pin (design specification, section 9.4). The block was signed off
against exactly this window, as input delays of 680 ps maximum and 300 ps
minimum against ``rx_fclk_*`` at the pin. The chip creates ``rx_fclk_a``
and ``rx_fclk_b`` as clocks where the PHY delivers them and must keep the
window through its routes, so each module's 161 inputs must be routed
matched to its ``rx_fclk``.

The Liberty's constraints of the receive pins against ``rx_fclk_*`` are
listed below, the worst of the 161 pins of each module. They are
nominal, so the chip adds its uncertainty and derates to them.

=================================  ==========  ==========  ==========  ==========
Constraint (ps)                    SS, A       SS, B       FF, A       FF, B
=================================  ==========  ==========  ==========  ==========
setup, latest pin                  -15.3       -23.2       -24.1       -21.9
hold, latest pin                   90.5        77.1        59.4        53.5
=================================  ==========  ==========  ==========  ==========

Against the window of 320 and 300 ps this leaves 335 ps of setup and
210 ps of hold at SS on module A, before uncertainty, derates and route
mismatch. The block's own per-lane offsets, pin to capture flop less the
clock insertion, are at most -94.1 ps at SS and -58.8 ps at FF against
+/-150 ps (doc/lane_offsets.rst).

6. Resets
=========

The four resets are independent and low active. Each is released through
a synchronizer in every clock domain that it reaches. Each is asserted
asynchronously, except that from release 1.4 a module's reset (``core_rst_n``
and its PHY reset together) reaches ``tx_clk`` and the module's core-side
down state through synchronizers on both edges, so that the transmit pins
change only at a rising edge of ``tx_clk`` (section 18). They are listed
below with their minimum length (interface specification, section 5.2) and
what each does when applied alone.

===============  ========  ===========================================================
Reset            Minimum   Alone
===============  ========  ===========================================================
``core_rst_n``   160 ns    clears the bridge. Both modules send valid low, and the far
                           end restarts and performs a link reset
``phy_a_rst_n``  16 ns     module A sends valid low and ignores its receive pins. The
                           far end restarts on the valid low, the link comes up again
                           on module B, and A joins when the reset ends
``phy_b_rst_n``  16 ns     as ``phy_a_rst_n`` for module B
``ring_rst_n``   160 ns    clears the ring node, CONTROL (both modules enabled) and a
                           pending restart request. Traffic continues
===============  ========  ===========================================================

A minimum counts only time in which every clock that the reset reaches is
running. From release 1.4 ``tx_clk`` and ``core_clk`` must run while a reset
is held, and the transmit valids are unknown from power-up until four
``tx_clk`` edges have passed with a reset low (section 18). A normal start
is as follows.

1. Start the clocks and hold all resets low.
2. Release ``ring_rst_n`` and ``core_rst_n``, in either order. Both modules
   are enabled by default, so the link needs no configuration to come up.
3. Release each ``phy_*_rst_n`` once its PHY module has trained and its
   ``rx_fclk_*`` has run for 16 cycles. The link comes up on the first
   module that completes the handshake with the far end, and the other
   module joins when it is ready.

A module that retrains is held in its PHY reset for the whole retrain, and
the link restarts once and comes up again on the other module without
losing a store. The first cycles after each release are given in section
5.3 of the interface specification. In the Liberty the resets and ``ring_node_id`` appear as
setup arcs derived from the block's 941 ps bound on asynchronous inputs.
The chip treats them as asynchronous and keeps its own bound.

7. Configuration ring
=====================

The ring carries register reads and writes from the chip's ring controller
to its nodes, up to 16 of them. Each bridge is one node. Its ``ring_out_*``
drives the next node's ``ring_in_*``, and the chain returns to the
controller. A packet is two valid words on consecutive ``ring_clk`` cycles,
a command word and then a data word, and a valid word is a command word
unless the cycle before carried one. Each node delays every word by two
``ring_clk`` cycles and answers in place the requests that carry its own
node number. The word format and the registers are in section 6 of the
interface specification.

``ring_node_id`` is a static strap and must differ between the nodes of one
ring. The ring ports are registered inside the block and budgeted at half
the 10 ns ring period against the mean clock arrival, so that nodes can be
chained with plain routing.

8. Scan
=======

The block has 16 scan chains, each on one clock, between ``scan_in[n]`` and
``scan_out[n]``. The chains of the final database are listed below. Every
element inverts, since each chain runs through the flops' QN outputs. From
release 1.3 the order of the elements follows the clock tree (design
specification 12.2), and the view ``lanner_d2d_chains.txt`` gives it
(section 12).

==========  ==============  ==========================
Chains      Clock           Elements per chain
==========  ==============  ==========================
0 to 9      ``core_clk``    1,002 (0 to 5), 1,001 (6 to 9)
10, 11      ``rx_fclk_a``   733, 732
12, 13      ``rx_fclk_b``   733, 732
14          ``tx_clk``      364
15          ``ring_clk``    141
==========  ==============  ==========================

The 13,451 elements shift through every chain on the final netlist
(runs/route_fifth.rst). In functional mode ``scan_en`` and ``scan_mode``
must be tied or driven low. In shift mode both are high, every clock pin
runs at 100 MHz, all ports are budgeted at 5.0 ns against their own
domain, and ``scan_mode`` holds the block's synchronized resets inactive.
``scan_mode`` acts after the reset synchronizers, so it must change only
while the block is held in reset with its clocks stopped.
The longest chain shifts in 10.02 us.

9. Supply pins and grid
=======================

The block has one supply, VDD, and its ground, VSS. Its supply pins are the
vertical M9 straps over the L, listed below. The chip's grid connects to
them from above. No strap enters the notch.

======  ======  ==========  ==========  ============  ====================================
Net     Straps  Width (um)  Pitch (um)  First x (um)  Extent in y (um)
======  ======  ==========  ==========  ============  ====================================
VSS     19      1.6         10.8        2.98          1.07 to 132.85 west of x 132.58,
                                                      55.00 to 132.85 from x 132.58 on
VDD     18      1.6         10.8        6.18          1.07 to 132.85 west of x 135.78,
                                                      55.00 to 132.85 from x 135.78 on
======  ======  ==========  ==========  ============  ====================================

Below the pins the grid has M8 straps at 10.8 um, M7 straps at 21.6 um and
one M7 strap of each net over every macro, and M6, M5 and the M1 and M2
rails (design specification, section 7.7). The M8 straps lie under the
LEF's obstruction and carry no pins.

10. Power and static IR drop
============================

The power and the drop were measured by the sign-off run of
runs/route_fifth.rst on the final database. They are listed below.

=====================================  ====================================
Item                                   Value
=====================================  ====================================
block power, bench workload            168.8 mW
register files, of that                about 142 mW
worst drop, VDD                        10.4 mV (1.48%)
worst drop, VSS                        10.4 mV (1.49%)
budget, each rail                      3% (18.9 mV of 0.63 V at SS)
=====================================  ====================================

The workload is the testbench's ``+test=workload`` run, in which both
directions carry one store per 2.5 link cycles. The grid is solved at the
typical corner (0.7 V) from the block's M9 pins. The register files' own
timing views charge every clock edge on both clock pins, and sign-off adds
1.5 mW for each 128x64 and 1.0 mW for each 64x64 macro (design
specification, section 9.6), so each macro counts 6.9 to 7.4 mW. These
register file figures are estimates. The drop in the chip's grid above the
M9 pins is the chip's share and adds to the block's.

11. Per-lane table
==================

The clock-to-data offset of every lane of both modules, on receive and on
transmit, at SS and at FF, is given in the Lanner-D2D lane offsets
(doc/lane_offsets.rst), measured on the same final database. Every lane is
within its limit: the worst receive lane is lane 0 of module A (bit 6) and
the worst transmit output is ``tx_b_data[96]`` (lane 12 of module B), both
at SS.

12. Hand-off views
==================

``make views`` builds the views from the final routed database into
``build/flow/views/``, and checks each one as it is written. A view that
fails its check holds back the views made from it. The GDS is built by
``make gds``. The views are listed below with how each was made and what it
leaves out.

==============  ==============================  ===================================================
View            File                            Made by, and what it leaves out
==============  ==============================  ===================================================
GDS             ``build/flow/final.gds``        the final DEF streamed by KLayout with the kit's
                                                cells. It is the filled layout: the 33,657 fill
                                                cells, 34,691 decaps and 4,118 taps of the final
                                                database are in it. The flow adds no metal fill,
                                                and the register files' cells are empty, since
                                                the kit has no layout for them
LEF             ``lanner_d2d.lef``              OpenROAD's abstract, whose obstructions are
                                                replaced by a cover of the L on M1 to M9 and the
                                                implant layers, with the outline as an OVERLAP
                                                polygon. The notch is free on every layer. Signal
                                                pins are on their edges and layers, and the M9
                                                straps are the supply pins. The kit's technology
                                                LEF has no OVERLAP layer, so tools warn and drop
                                                the polygon, while the covers stay
Liberty         ``lanner_d2d_ss.lib``,          OpenSTA's model of the func mode, one session for
                ``lanner_d2d_tt.lib``,          each corner. The arcs leave out the port driving
                ``lanner_d2d_ff.lib``           cell, the clock uncertainty and the derates, and
                                                their tables count only the load at the pin. The
                                                header marks the register files' typical-only
                                                basis as an estimate. It holds ``scan_en`` and
                                                ``scan_mode`` low, so it does not time shift,
                                                and the forwarded clocks are combinational
                                                arcs (section 5.1)
Netlist         ``lanner_d2d.v``                the final netlist with scan chains, without taps,
                                                fill and decaps
Power netlist   ``lanner_d2d_power.v``          the final netlist with every instance of the
                                                layout, each supply pin on VDD or VSS
SPEF            ``lanner_d2d.spef``             extracted with the kit's rules. The kit has one
                                                extraction corner, so one SPEF serves every corner
SDC             ``lanner_d2d_func.sdc``,        the constraints as signed off, evaluated once
                ``lanner_d2d_shift.sdc``        with the trees built and the final parasitics and
                                                written flat. Their port budgets name register
                                                clock pins of this netlist as reference pins, so
                                                they serve this netlist only
Scan chains     ``lanner_d2d_chains.txt``       the chains of the final database in shift order
                                                from ``scan_in[n]``, one element a line with its
                                                cell, as the scan shift test reads them
==============  ==============================  ===================================================

The Liberty was compared with the block's own timing of the final database
on 23 ports of the receive, transmit, mesh and ring interfaces, one corner
a session (runs/views_check.rst, ``make views`` runs it on every build).
Timed without driving cell, uncertainty and derates, the block agrees with
the model within 0.40 ps at SS, TT and FF, once the output pins' own
capacitance is added to the load as a timer adds it. As signed off it reads
more, which is the uncertainty, the 5% derates and the port driving cell
that the chip applies on its side.

13. Estimated and open
======================

The items that the chip team should know about are listed below.

- The block is signed off. The closing run gave ``SIGNOFF PASS`` and every
  project check passed on its final database (runs/route_fifth.rst). Setup
  is met with 12.2 ps to spare at SS, hold with 2.1 ps at FF, and the
  transmit window with 8.1 ps of setup and 5.2 ps of hold at SS.
- The register files have a typical-only timing view. Every figure that
  rests on it, in timing, power and drop, is an estimate, and the block's
  constraints derate the macros by 10%.
- With one module usable the link carries one store per 5 link cycles, half
  the full rate. With both modules disabled the link cannot come up.
- A core reset of either end discards the stores in flight in both
  directions. They are counted, and never released partly.
- The release latency bound holds only without contention, with no other
  store waiting and the egress ready.
- Status and counters read through the ring may be up to 1 us old, and the
  counters saturate at 0xFFFF.
- At ``TX_FIFO_DEPTH`` 10 (releases 1.0 and 1.1) the transmit slot loop
  keeps one entry of margin (design review R26). If both pointers of a
  transmit FIFO resolve one cycle late together, which the constraints'
  crossing bound of one ``core_clk`` period allows, ``tx_*_valid`` can fall
  for one cycle on a joined module. The far end counts a link error and
  restarts the link. No store is lost or released partly, but the restart
  costs throughput. Release 1.2 fixes this.
- Open in releases 1.2 and 1.3 (design review section 6): the release
  latency can exceed 11.353 ns by up to about 0.21 ns at some phases of the
  write pointer (R28), a reset asserted in mid-cycle changes the transmit
  pins inside the far end's capture window (R29), and at a PHY reset the
  free count of the transmit FIFO can be wrong for one or two cycles, which
  loses only flits in flight on that module (R27). Release 1.4 closes R29
  and R27 (section 18); R28 stays open.

14. Release 1.1
===============

Release 1.1 changes the next state of the two ``tx_started`` registers, so
that a module enabled again after its STOP starts its stream with two
transmit FIFO entries visible, as after a reset (design specification
10). It is an ECO on the 1.0 final database, and what the chip sees of it
is listed below.

=============================  ==============================================
View                           Change against release 1.0
=============================  ==============================================
pins, outline, LEF             none (frozen check: pins, their order, outline)
clock trees                    none (frozen check: cells, places and sinks)
netlist                        17 cells added and 3 removed, 42 nets changed
GDS                            the same, and 200 nets rerouted in all
Liberty, SDC                   built by the same scripts; the SDC is unchanged
scan chains                    none (16 chains, 13,451 elements)
=============================  ==============================================

``make eco1`` at the release commit ``d7d2060`` built the views under
``build/eco1/handoff/views``, by the same scripts as 1.0's. The figures of
sections 4 to 11 hold for 1.1 within 1 ps: worst setup +12.2 ps at SS and
hold +2.1 ps at FF, core_clk skew 59.0 ps at SS against 58.2, and the lane
table doc/lane_offsets_1_1.rst, whose worst offsets equal 1.0's
(runs/eco1.rst). Review R26 of section 13 is not changed by 1.1.

15. Spare cells
===============

From release 1.2 the block carries groups of spare cells, so that a small
logic fix can be made in the metal layers alone and the chip's base layers
stay as taped out. Each group holds the cells listed below, all LVT, with
every input tied to the group's own tie-low cell and every output open.

=========================  =====  ==============================================
Cell                       Count  Use
=========================  =====  ==============================================
``INVx1_ASAP7_75t_L``      4      inverters
``NAND2x1_ASAP7_75t_L``    2      two-input NAND
``NOR2x1_ASAP7_75t_L``     2      two-input NOR
``AO32x1_ASAP7_75t_L``     2      AND-OR of 3 and 2 inputs
``AO21x1_ASAP7_75t_L``     2      AND-OR of 2 and 1 inputs
``DFFHQNx1_ASAP7_75t_L``   1      plain flop, kept out of the scan chains
``TIELOx1_ASAP7_75t_L``    1      holds the group's inputs low
=========================  =====  ==============================================

The cells of group ``G`` are named ``spare_G_0`` to ``spare_G_12`` and the
tie cell ``spare_G_tie``, which drives the net ``spare_G_low``. The groups
are placed at the placement stage, after the scan chains are stitched, on
free sites of the legal placement, and are fixed there (placement status
FIRM), so no later step moves them. The gates and the tie cell are
dont_touch, so timing repair neither sizes nor removes them. The flop is
not, because the clock tree builder stops on a dont_touch flop (ODB-0370).
Its clock and data pins are tied low with the rest, so it is on no clock
net and is not a register of any clock.

Named groups stand at the launch register, the transmit FIFO's read
multiplexer, the capture register and both FIFOs of each module, and at the
steering, tracker, cutter, release and ring node. Further groups are added
until no logic cell is more than 20 um from the centre of a group. The
groups, their places and the farthest logic cell are written to
``reports/spares.txt`` of the placement stage.

15.1 Metal-only change
----------------------

A fix is mapped onto the spare kinds and made on the final database, with
these steps.

1. The new RTL is synthesized with the unchanged script. The changed
   registers' input cones are compared with the final netlist, as for
   release 1.1, and each new gate is given a spare of its kind in the
   nearest group.
2. The chosen spares lose their dont_touch flag, their inputs leave the
   group's tie net, and their inputs and outputs are connected to the nets
   of the change. A spare flop used as a register is connected to a leaf
   net of its clock tree, and to ``scan_en`` only if the fix needs it on a
   chain.
3. The changed nets are routed again on the routed database:
   ``global_route -start_incremental``, the connections of step 2,
   ``odb::dbWire_destroy`` on each net whose pins changed,
   ``global_route -end_incremental`` and ``detailed_route``. No cell is
   added, moved or removed, so fill, decaps and taps stay where they are.
4. The netlist, extraction, GDS and views follow with the scripts of the
   release. Only the metal and via layers of the GDS differ.

The sign-off of such a release proves the routed netlist against the new
synthesis, and its frozen check keeps ``base_layers`` (every cell and fill
cell in its place) besides the pins, their order and the outline. A used
spare flop adds a sink to a clock tree, so the ``clock_tree`` item lists it
as an exception by name. Gates of the old logic that the fix leaves
without a load stay in place, since removing them would change the base
layers.

16. Release 1.2
===============

Release 1.2 is a new netlist on the release 1.0 footprint (design
specification 11). What the chip sees of it is listed below.

=============================  ==============================================
View                           Change against release 1.0
=============================  ==============================================
pins, outline, LEF             none: the frozen check holds pins, their order
                               and the outline to the 1.0 footprint, and the
                               floorplan check the macro places
netlist, GDS                   new: ``TX_FIFO_DEPTH`` 12, the launch
                               register's restart after a STOP, 588 spare
                               cells (section 15)
SDC                            the FIFO pointer paths bounded to 200 ps
Liberty                        built by the same scripts from the new layout
scan chains                    16 chains, 14,091 elements
=============================  ==============================================

The views are built by ``make views`` under ``build/flow/views/``,
as for release 1.0. The figures of the 1.2 closing run are in the README
and runs/release_1_2.rst (section 13), and its lane table is
doc/lane_offsets_1_2.rst. The figures that a top level reads from the
block moved as below (SS unless named; the 1.0 column from
runs/route_fifth.rst).

==============================  ============  ============
Figure                          Release 1.0   Release 1.2
==============================  ============  ============
core_clk insertion, latest      309.1 ps      315.9 ps
core_clk skew with macros       58.2 ps       58.4 ps
transmit outputs, worst offset  -19.6 ps      -15.1 ps
receive lanes, worst offset     -94.1 ps      -90.6 ps
worst setup inside the block    +12.2 ps      +4.1 ps
worst hold inside the block     +2.1 ps (FF)  +3.1 ps (FF)
==============================  ============  ============

17. Release 1.3
===============

Release 1.3 is a new netlist with the RTL, footprint, macro places and
spare cells of release 1.2 (design specification 12). What the chip sees of
it is listed below.

=============================  ==============================================
View                           Change against release 1.2
=============================  ==============================================
pins, outline, LEF             none: the frozen check holds pins, their order
                               and the outline to the 1.0 footprint, and the
                               floorplan check the macro places
netlist, GDS                   new: 1,718 hold buffers in place of 11,914,
                               the scan chains in a new order, the receive
                               inputs' port buffers as ``HB3xp67`` cells
SDC                            unchanged
Liberty                        built by the same scripts from the new layout
scan chains                    16 chains, 14,091 elements, the same
                               elements per chain in clock tree order,
                               listed in ``lanner_d2d_chains.txt``
spare cells                    unchanged: 588 cells in 42 groups (section 15)
=============================  ==============================================

A top level that stitched the block's chains from the 1.2 netlist must
take the new order from ``lanner_d2d_chains.txt``. The figures that a top
level reads from the block moved as below (SS unless named; runs/release_1_3.rst
section 3).

==============================  ============  ============
Figure                          Release 1.2   Release 1.3
==============================  ============  ============
core_clk insertion, latest      315.9 ps      318.5 ps
core_clk skew with macros       58.4 ps       59.9 ps
transmit outputs, worst offset  -15.1 ps      -16.2 ps
receive lanes, worst offset     -90.6 ps      -85.9 ps
worst setup inside the block    +4.1 ps       +6.4 ps
worst hold inside the block     +3.1 ps (FF)  +2.1 ps (FF)
==============================  ============  ============

18. Release 1.4
===============

Release 1.4 is a metal-only change on release 1.3's final database (design
specification 13). Each module's transmit pins now change only at a rising
edge of ``tx_clk``, whatever the phase of a core or PHY reset, so the far
end's capture register never sees them move inside its window. What the
chip sees of it is listed below.

=============================  ==============================================
View                           Change against release 1.3
=============================  ==============================================
pins, outline, LEF             none (frozen check: pins, their order, outline)
clock trees                    none (frozen check: cells, places and sinks)
base layers, fill              none: every cell, fill cell and decap in its
                               place (frozen check ``base_layers``)
netlist                        24 spare cells used as ANDs and 202 pins
                               moved between nets, 92 of them clear pins
                               tied high
GDS                            the metal and via layers of the rerouted nets
Liberty, SDC                   built by the same scripts; the SDC is unchanged
scan chains                    none (16 chains, 14,091 elements)
=============================  ==============================================

18.1 Reset behaviour
--------------------

A module's reset is ``core_rst_n`` and its PHY reset together. Its
assertion reaches the transmit domain and the module's core-side down state
through two-flop synchronizers, so it acts at clock edges. After the reset
arrives at the block's first synchronizer stage (at most 941 ps after the
pin, the SDC's bound on the reset inputs), the module sends two more whole
flits, in sequence, at the next two rising edges of ``tx_clk``, and valid is
low from the third. A first stage that resolves late adds one flit and one
edge. Valid therefore falls within 3.94 ns of the pin's assertion, or 4.94
ns. The far end takes the extra flits like any others and then counts the
valid low as a link error, as before, and restarts. The release is as in
release 1.3: the first cycles of interface specification 5.3 hold.

18.2 Clocks during reset and power-up
-------------------------------------

The chip must run ``tx_clk`` and ``core_clk`` while a reset is held. Four
rising edges of each, with the reset low, clear the transmit domain and the
transmit FIFO, and the minimum lengths of section 6 hold 16 of them for a
PHY reset and 160 for the core reset. From power-up, each module's
``tx_*_valid`` is unknown until the fourth rising edge of ``tx_clk`` with a
reset held, and ``tx_*_data`` until the first flit after the release. The
forwarded clocks follow ``tx_clk`` from its first edge. The PHY must
therefore ignore the transmit pins until the block's resets have been held
with ``tx_clk`` running, as the normal start of section 6 does. ``scan_mode``
must not change while a reset is held with the clocks running (section 8).

19. Release 1.5
===============

Release 1.5 is laid out again from its RTL, with the pins, their order and
the outline of release 1.0 (design specification 14), so every view is new
and the LEF's pins and outline are unchanged. The reset behaviour and the
clocks during reset are those of section 18. Two things change in what the
ring node shows across a core reset:

- CONTROL is followed through a core reset. A module that CONTROL disables
  stays silent through and after a core reset, and only enabled modules
  start INIT after it.
- A STATUS or counter read during a core reset returns a whole snapshot
  taken before the reset, and the first snapshot after the release reaches
  the ring within four ``ring_clk`` cycles (interface specification 6.3).
  A RESTART request in flight across a core reset gives one restart at most.

