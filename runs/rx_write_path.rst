=============================
Receive write path trials
=============================

1. Cause
========

The third full pass (route_third) missed setup at SS by 23.1 ps after its
ECO, and by 31.6 ps on the routed design before it, on the write pins of
the receive register files. Every failing path had the same shape, shown
here from the placed trial database of the old RTL:

.. code-block:: text

   u_steer.slot_valid[0]/QN        74 ps    queue slot valid
   fanout and rank priority       316 ps    grant of the slot for one group
   grant fanout to 135 bits       380 ps    five buffer levels
   AND-OR of six sources          130 ps
   wire to the M4 write pin        65 ps    up to 130 um, 10% macro derate

Placement met these paths by 1.1 ps, and routing added about 31 ps on the
long wires into the macros. The macros' clock branch runs ahead of the
flops, which costs the write pins setup as well.

2. Trials
=========

Three RTL variants of ``rx_steer`` were synthesized and placed with the flow
of commit ``0361766`` (fixed outline), in one build folder, one after the
other. Slack is at SS with placement parasitics and ideal clocks, hold at
FF. The variants are listed below.

==============================  ==============  ============  ============  ============  ============
Figure                          old RTL         write         registered    both
                                (route_third)   registers     grants        (adopted)
==============================  ==============  ============  ============  ============  ============
cells at synthesis              42,186          43,621        42,242        43,621
cells placed                    46,244          47,163        45,988        47,186
worst path into the write       \-              +8.0          \-            +90.1
registers (ps)
worst path to the macro write   +1.1            +190 or more  +9.6          +267 or more
pins (ps)
hold at the macro pins, FF      -14.3           -13.9         -14.3         -14.2
(ps, before the tree)
release latency (ns)            10.41           11.349        10.409        11.349
==============================  ==============  ============  ============  ============  ============

With write registers alone, the path into them kept the rank priority and
the grant fanout, and met by only 8 ps. With registered grants alone, the
rank priority left the path but a new flit's grant (request and not
claimed, 250 ps from the acceptance register) still fanned out through five
buffer levels (430 ps) and then crossed the wire to the macros, so the path
met by only 9.6 ps. Both together leave the grant fanout and the AND-OR in
one cycle, ending at a flop, and the wire to the macros in the next.

The write registers are not fenced. The placer spread them between the
steering logic (y 60 to 80 um) and the macro row (y 80 to 114 um), under
the east receive banks too, where the core above the notch had been almost
empty. Their outputs reach the macros with at least 267 ps to spare.

3. Outcome
==========

Both changes went into the RTL (hash 15312ccad0c9), with the design review
entries R18 to R21. The release latency is now the limit in whole cycles
(design specification 9.3), measured at 11.349 ns against 11.353. The hold
of the macro write pins is repaired at the tree stage as before. The routed
result is in the next whole run's record.

The grant fanout is still buffered with BUFx2 cells of 24 loads and up to
190 ps of slew at placement; timing repair after the tree resizes them.
