=====================================================
Hand-off views of the third pass, Liberty against STA
=====================================================

1. Run
======

The views were built by ``make views`` from the final database of the
third full pass (runs/route_third.rst), whose flow is that of commit
``58a7f5d``. The database was copied into an empty build folder, and make
was told not to rebuild it (``FLOW_BUILD=<folder> make -o <folder>/final.odb
-j3 VIEWS_THREADS=4 views``). The view scripts (``flow/views.tcl``,
``flow/views_lib.tcl``, ``mk/views.mk``) are those of the commit that adds
this record, on top of ``4ac07c9``. ``make views-selftest`` ran after it.
The GDS was not built again, and the third pass's ``final.gds`` was only
inspected (section 5). The steps took:

=======================================  ==================
Step                                     Time (s)
=======================================  ==================
LEF, check                               19, 3
netlists, check                          4, 21
SPEF, check                              54, 30
SDC func, check                          165, 103
SDC shift, check                         129, 88
Liberty SS, TT, FF, check                112, 127, 124, 8
port timing, six sessions                108 to 125 each
comparison                               3
=======================================  ==================

That is 1,684 s of sessions, 11 minutes on three jobs. The views of the
third pass itself took 816 s, without the TT model and the comparison.

2. Faults of the model
======================

The comparison of section 3 found two faults in the Liberty that the third
pass wrote. Both are fixed in the views of this run.

The delay tables counted the SDC's 4 fF output load twice. The model is
written in a session that reads the constraints, so ``set_load 4`` stayed on
every output while the writer added the load of each table index. The old
SS model at 4 fF equalled the block's timing at 8 fF within 1.5 ps, and
read about 10 ps late at 4 fF. The model session now skips ``set_load`` as it
already skipped ``set_driving_cell``.

The forwarded clocks had arcs related to themselves. The writer names a
generated clock's own pin as the related pin, so ``tx_fclk_a`` had a
rising-edge and a falling-edge arc from ``tx_fclk_a``, the latter with a
rise of -489.7 ps. Each forwarded clock is now one combinational arc from
``tx_clk``, with the rise tables of the rising-edge arc and the fall tables
of the falling-edge arc, and the check requires that form.

The figures at SS before and after, at a 4 fF load, are listed below
against the block's timing in the model's terms.

============================  ===========  ==========  ==========  ===========
Arc (ps)                      Old model    New model   Block       As signed
                                                                   off
============================  ===========  ==========  ==========  ===========
``tx_a_data[0]``, rise        234.53       222.88      224.18      242.73
``mesh_out_valid``, rise      437.73       425.60      426.08      483.53
``tx_fclk_a``, rise           224.11 from  212.52      213.84      231.87
                              itself
``tx_fclk_a``, fall           233.22 from  223.24      224.34      243.07
                              itself
``rx_a_data[0]``, setup rise  -54.93       -54.93      -54.93      -21.37
============================  ===========  ==========  ==========  ===========

The input constraints did not change, since the output load does not reach
them.

Beside the fixes, the views gained a TT model, a note in each Liberty
header that the register files' basis is typical-only and its figures
estimates, a netlist with supply connections, one SPEF in place of two
equal copies, and a LEF check that every signal pin lies on the north,
south or west edge.

3. Liberty against the block's timing
=====================================

23 ports were sampled: five of receive (``rx_a_data[0]``,
``rx_a_data[104]``, the worst receive lane's bit, ``rx_a_valid``,
``rx_b_data[12]``, ``rx_b_valid``), seven of transmit (``tx_a_data[0]``,
``tx_a_data[5]``, the worst output at sign-off, both valids,
``tx_b_data[12]`` and both forwarded clocks), seven of the mesh and four of
the ring. For every input the setup and hold constraint of rising and
falling data was taken, and for every output the rise and fall delay from
its clock's pin. Each corner was timed in two sessions of its own, with
only that corner's Liberty, the final SPEF and the func constraints: once
as signed off, and once in the model's terms, with the port driving cell
skipped, the derates unset and no clock uncertainty. The forwarded clocks'
delay is read at the port once their generated clocks are removed.
``make views`` now runs this comparison and fails when the model differs
from the second session by more than 2 ps. The agreement is listed below,
68 arcs at each corner.

===========  =====  ============  ===============================
Interface    Arcs   Model, worst  As signed off, block less model
                    (ps)          (ps), SS
===========  =====  ============  ===============================
receive      20     0.00          20.5 to 39.4
transmit     14     1.32          17.9 to 20.1
mesh         22     1.77          20.0 to 59.0
ring         12     0.80          14.1 to 46.9
===========  =====  ============  ===============================

At TT the worst model difference is 1.27 ps and at FF 1.01 ps, in both
cases on the ``mesh_in_ready`` rise, as at SS. Input constraints agree
exactly. The output delays of the model lie 0.3 to 1.8 ps early. A
further session at SS with the outputs loaded at 2.88 fF, a load point of
the tables, gave the same differences (0.4 to 1.7 ps), so reading between
load points was not the cause. Some lines of the report:

.. code-block:: text

   corner port               arc          clock        liberty     model    diff   signoff    diff
   ss     rx_a_data[104]     setup_fall   rx_fclk_a     -90.22    -90.22    0.00    -55.52  -34.70
   ss     rx_a_data[104]     hold_fall    rx_fclk_a     116.71    116.71    0.00    138.24  -21.53
   ss     tx_fclk_a          delay_rise   tx_clk        212.52    213.84   -1.32    231.87  -19.35
   ss     mesh_in_ready      delay_rise   core_clk      418.83    420.60   -1.77    477.78  -58.95
   ss     ring_in_data[0]    hold_rise    ring_clk       61.31     61.31    0.00    107.33  -46.02
   ff     tx_a_data[0]       delay_rise   tx_clk        125.30    126.09   -0.79    135.65  -10.35
   ff     mesh_in_data[0]    hold_fall    core_clk      111.46    111.46    0.00    139.60  -28.14

The block as signed off reads every figure larger than the model, every
constraint and every delay: by 14 to 59 ps at SS, 12 to 40 ps at TT and 9
to 40 ps at FF. Four further sessions
at SS, outside ``make views``, took the terms away one at a time, which
gives the causes listed below.

==============================  ============  ============  ===========  =========
Arc at SS (ps)                  Port driving  Clock         Derates      Total
                                cell          uncertainty
==============================  ============  ============  ===========  =========
``rx_a_data[0]`` setup rise     -2.6          30.0          6.2          33.6
``rx_a_data[0]`` hold fall      6.1           8.0           6.4          20.5
``mesh_in_data[0]`` setup rise  -22.7         28.0          16.3         21.6
``mesh_in_data[0]`` hold fall   27.9          8.0           16.9         52.8
``tx_a_data[0]`` rise           7.3           \-            11.2         18.5
``mesh_out_valid`` rise         36.2          \-            21.3         57.5
``ring_out_valid`` rise         34.5          \-            11.6         46.1
==============================  ============  ============  ===========  =========

The port driving cell acts mostly through the clock pins: 36 ps on
``core_clk`` and 35 ps on ``ring_clk``, whose pins drive a long wire to the
tree's root, against 7 ps on ``tx_clk``. On an input it delays the
capturing clock, which lowers the setup constraint and raises the hold
constraint. These terms are the chip's to apply, with its own uncertainty,
derates and drivers, and the model leaves them out on purpose. Each total
is the block's figure as signed off less its figure in the model's terms.
The last column of the comparison adds the model's own difference, up to
1.8 ps on an output.

3.1 Output pin capacitance
--------------------------

On the fifth pass's views (runs/route_fifth.rst) the comparison failed on
``tx_b_data[12]``, whose model delay read 3.7 ps early at SS and 2.6 ps at
TT. The model gives each output pin a capacitance, that of the block's own
net at the pin (1.43 fF there), and its delay tables count only the load
outside. OpenSTA, given the SS model alone in a two-line wrapper with
4.00 fF on the port, timed that arc at a load of 5.43 fF, and its table at
5.43 fF gives 187.35 ps against the block's 187.59 ps. The comparison had
read the tables at 4.00 fF. It now adds the pin's capacitance to the load
of a delay arc, and every sampled arc of the fifth pass then agrees within
0.40 ps at SS, TT and FF (the largest on the ``mesh_out_data[511]`` rise at
SS). Given the models with their corners swapped, the comparison still
fails, on 130 arcs.

4. Checks on bad views
======================

``make views-selftest`` gave each check a broken copy of a good view: a
cover over the notch, no outline, M5 uncovered, ``core_clk`` moved inside
the block, a truncated netlist, one VSS pin on VDD, a SPEF without one net,
an SDC without uncertainty, the SS model in place of TT, a header without
its note, and the corners' models in reverse order. Every check rejected
its copy with its own message:

.. code-block:: text

   lef_notch       obstruction on M3 over the notch: 150000 10000 160000 20000
   lef_outline     no OVERLAP outline in .../rectangle.lef
   lef_cover       no cover on M5 in .../open_m5.lef
   lef_pin         pin core_clk on M5 is not on the north, south or west edge
   netlist         .../truncated.v:1: ERROR: syntax error, unexpected end of file
   power_netlist   FILLER_0_1010 does not connect VSS to VSS in .../swapped_supply.v
   spef            1 loaded drivers without parasitics
   sdc             .../no_uncertainty.sdc differs from the source in 32 figures
   lib             SS and TT models are not of their own corners
   lib_basis       the header of .../no_estimate.lib does not mark the register
                   file figures as estimates
   lib_compare     the Liberty differs from the block's timing by more than 2.0 ps
                   on 130 arcs, first ss rx_a_data[0] setup_rise

5. GDS
======

The GDS of the third pass was streamed from the final DEF, which is written
after the filler placement of ``flow/final.tcl``. Read with KLayout, its top
cell holds 32,735 fill cells, 36,545 decaps, 4,118 taps and the 20 register
files, the same counts as the final database. The flow adds no metal fill,
and the register files' cells are empty.

6. Layout picture
=================

``make picture-final`` ran on the same database in the same folder. It drew
the routed picture as before (the same file as ``runs/final.png``) and the
small one, copied to ``runs/layout.png`` (857 x 589 pixels, 221 kB). The
small picture hides the routing, the supply nets and the taps, fill and
decaps. The register files show green by their obstructions, the logic
cells grey, the pin markers on the north, south and west edges, and the
notch is empty. Qt wrote it with 32-bit colour at about 555 kB, so the
script writes it again with a palette of its 256 most frequent colours (of
2,292).

7. Not checked
==============

- No chip-level timing has read the models. The forwarded clock arcs and
  the chip constraints of the integration notes (section 5.1) have not been
  tried in a chip session.
- The models were read by OpenSTA and Yosys, both in the check, and by no
  other tool.
- The comparison samples 23 of the 1,975 signal ports. The other ports are
  checked for an arc, not for its value.
- The LEF was read back by OpenROAD only, and no DRC compared it with the
  GDS.
- The figures of sections 2 to 6 describe the third pass's database. The
  views of the closing run (runs/route_fifth.rst) were built and checked by
  the same ``make views``, with the comparison of section 3.1.
