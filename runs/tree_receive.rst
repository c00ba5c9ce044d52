=====================================
Receive trees, macro lead, shift hold
=====================================

1. Cause
========

The fourth pass (runs/route_fourth.rst) missed three clock figures and one
class of hold, all of them set by the tree stage:

- ``rx_fclk_a`` skew 91.1 ps at SS. The FIFO storage of entry 3 was clocked
  at 211 ps, behind its LVT ICGx5 gate (about 90 ps at SS) and a leaf of 40
  flops, and the capture flops at 120 ps.
- Clock pin slew 82.0 ps at TT on one 40-flop storage leaf of module B,
  against the 60 ps that sign-off allows on this kit.
- ``core_clk`` skew with the macros 84.4 ps. The macro branch ran 30 ps
  ahead of the registers' mean, so the macros were the earliest sinks.
- Shift-mode hold on module B's receive inputs (-5.5 to -7.0 ps). Shift
  mode times every input from its clock's mean arrival with no minimum
  delay, and neither the repair stage nor the ECO ever read those
  constraints, since both repaired in func mode only.

2. Trials
=========

Every trial below rebuilt the tree stage from one placed database of the
previous flow (RTL 0e40314a713a), so that only the tree changed. Each was
read on placement parasitics, as the stage reports them, and again after a
global route with its parasitics estimated from the routes, both at SS with
both corners loaded. The skew is the latest less the earliest register
clock pin of the clock, and the slew the worst at a storage flop.

======================================  ==========  ==========  ==========  ==========
Trial                                   rx_fclk_a   rx_fclk_a   rx_fclk_b   storage
                                        placement   global      global      leaf slew
                                        (ps)        route (ps)  route (ps)  (ps)
======================================  ==========  ==========  ==========  ==========
LVT gate, 40-flop leaves (the flow)     61.9        \-          \-          \-
LVT gate, 20-flop leaves                72.6        \-          \-          \-
SLVT ICGx5, 40-flop leaves              48.9        57.9        46.3        64.7
SLVT ICGx8DC, 20-flop leaves            87.2        \-          \-          \-
SLVT ICGx5, 20-flop leaves              61.9        68.5        56.2        33.6
SLVT ICGx5, 20-flop leaves,             38.3        44.7        32.0        31.1
capture pad
======================================  ==========  ==========  ==========  ==========

The SLVT gate takes about 13 ps off the storage path. Halving the leaves
halves their slew, but the gate then drives eight leaves instead of four
and is 10 to 13 ps slower, so the storage flops come later. They are then
within 7 ps of each other, and the spread is set by the capture flops
alone. One BUFx12 pad at the top of the capture tree moves the capture,
pointer and reset flops about 24 ps later, which is the last row, now the
flow.

The same trials moved the macro lead from 30 to 20 ps. The core skew with
the macro pins fell from 65.4 to 52.9 ps on placement parasitics (59.0 ps
on global-route parasitics), and the latest sink stayed at 357.6 ps
(366.9 ps after global route; the fourth pass read 312.6 ps after
extraction).

3. Shift-mode hold
==================

The repair stage now reads the shift constraints after its func hold
repair and repairs hold again, and the ECO does the same on the routed
database. On the last trial's tree database the second pass reported:

.. code-block:: text

   [INFO RSZ-0046] Found 651 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -42.221 | -3488.354 | u_port_a.rx_capture_data[103]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1038 hold buffers.

The buffers stand between the receive pins and their capture flops, so
the lane offsets move towards zero: the worst receive offset read
-91.2 ps at SS and -57.5 ps at FF on that database (placement estimate),
where the repaired tree stage of runs/tree_planned.rst had read -120.5 ps
at SS.

4. Not run
==========

None of the trials was detailed-routed. The routed figures come from the
fifth pass, which runs this flow from a clean checkout.
