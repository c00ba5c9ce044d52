=====================================
Lanner-D2D interface specification
=====================================

1. Overview
===========

Lanner-D2D carries 64-byte stores from the mesh stop of one die to the mesh
stop of another. Both ends of a die-to-die link are this design. Each end
takes stores at its mesh ingress, cuts them into flits, sends the flits over
two PHY modules and releases the stores that arrive from the far end at its
mesh egress, whole and in the order in which the far end accepted them.

This document specifies what is visible at the ports and through the
configuration ring. It is the reference for the testbench and for the
reference model. Timing budgets, floorplan and clocking are in the design
specification.

2. Ports
========

2.1 Port list
-------------

All ports are listed below. Directions are seen from the bridge. Every
input except the resets, ``ring_node_id`` and the scan controls is
sampled on a rising edge of the clock named in the table.

============================  =====  =====  ==========  ==========================================
Port                          Dir    Width  Clock       Description
============================  =====  =====  ==========  ==========================================
``core_clk``                  in     1      -           core clock, 1.0625 GHz
``core_rst_n``                in     1      async       core reset, low active
``mesh_in_valid``             in     1      core_clk    ingress store valid
``mesh_in_ready``             out    1      core_clk    ingress store ready
``mesh_in_addr``              in     46     core_clk    store address
``mesh_in_mask``              in     64     core_clk    byte mask, bit i enables byte i
``mesh_in_data``              in     512    core_clk    store data, byte i is bits [8i+7:8i]
``mesh_out_valid``            out    1      core_clk    egress store valid
``mesh_out_ready``            in     1      core_clk    egress store ready
``mesh_out_addr``             out    46     core_clk    store address
``mesh_out_mask``             out    64     core_clk    byte mask
``mesh_out_data``             out    512    core_clk    store data
``rx_fclk_a``                 in     1      -           module A receive clock from the far die
``rx_a_valid``                in     1      rx_fclk_a   module A receive flit valid
``rx_a_data``                 in     160    rx_fclk_a   module A receive flit, lane i is bits [8i+7:8i]
``tx_fclk_a``                 out    1      -           module A forwarded transmit clock
``tx_a_valid``                out    1      tx_fclk_a   module A transmit flit valid
``tx_a_data``                 out    160    tx_fclk_a   module A transmit flit
``rx_fclk_b`` ... ``tx_b_*``  -      -      -           module B, as module A
``tx_clk``                    in     1      -           transmit clock from the PHY, 1.0 GHz
``phy_a_rst_n``               in     1      async       module A reset, low active
``phy_b_rst_n``               in     1      async       module B reset, low active
``ring_clk``                  in     1      -           configuration ring clock, 100 MHz
``ring_rst_n``                in     1      async       ring reset, low active
``ring_node_id``              in     4      static      this node's ring address
``ring_in_valid``             in     1      ring_clk    ring word valid
``ring_in_data``              in     16     ring_clk    ring word
``ring_out_valid``            out    1      ring_clk    ring word valid
``ring_out_data``             out    16     ring_clk    ring word
``scan_en``                   in     1      static      scan shift enable, 0 in functional mode
``scan_mode``                 in     1      static      scan mode, 0 in functional mode
``scan_in``                   in     16     -           scan chain inputs
``scan_out``                  out    16     -           scan chain outputs
============================  =====  =====  ==========  ==========================================

2.2 Mesh ingress
----------------

A store is transferred at a rising edge of ``core_clk`` at which both
``mesh_in_valid`` and ``mesh_in_ready`` are high. Once ``mesh_in_valid`` is
high, the mesh holds it and the store fields stable until the transfer.
``mesh_in_ready`` comes from a register and may fall in any cycle. It is low
while ``core_rst_n`` is low and while the staging buffer has no free slot.
A store whose byte mask is zero is carried like any other.

2.3 Mesh egress
---------------

A store is transferred at a rising edge of ``core_clk`` at which both
``mesh_out_valid`` and ``mesh_out_ready`` are high. ``mesh_out_valid`` comes
from a register. Once high, it stays high with the store fields stable until
the transfer. Stores leave in the order in which the far end's mesh ingress
accepted them. ``mesh_out_ready`` may change in any cycle.

2.4 PHY modules
---------------

Each module has a receive side and a transmit side. On the receive side a
flit is captured at each rising edge of ``rx_fclk_*`` at which ``rx_*_valid``
is high. On the transmit side ``tx_*_valid`` and ``tx_*_data`` change on the
rising edge of ``tx_fclk_*`` and are held for one link cycle. The forwarded
clock ``tx_fclk_*`` is a copy of ``tx_clk``. It runs whenever ``tx_clk``
runs and is never stopped by a module enable or a reset.

3. Flit format
==============

3.1 Fields
----------

A flit has 160 bits. The fields common to every flit are listed below.

=============  ==========  ================================================
Bits           Field       Description
=============  ==========  ================================================
[127:0]        payload     depends on the kind
[130:128]      kind        flit kind, see 3.2
[137:131]      tag         store tag (HEADER and DATA flits), else 0
[143:138]      seq         module flit sequence number
[159:144]      crc         CRC-16 over bits [143:0]
=============  ==========  ================================================

The CRC uses the polynomial 0x1021 with the register preset to 0xFFFF, no
reflection and no final inversion. Bits enter the register from bit 143 down
to bit 0. A flit whose CRC field differs from the CRC of its bits [143:0]
has a CRC error.

The sequence number counts the flits written to one module's transmit path,
modulo 64. It advances by one for every flit of every kind, and is cleared
by ``core_rst_n`` and by that module's PHY reset. It is not cleared by a
link restart.

3.2 Kinds
---------

The kinds and their payloads are listed below. Bits of a payload that the
table does not name are zero.

=====  ========  ==============================================================
Code   Kind      Payload
=====  ========  ==============================================================
0      IDLE      [7:0] release count, [9:8] joined mask
1      INIT      [7:0] release count, [8] echo valid, [10:9] joined mask,
                 [23:16] restart number, [31:24] echo
2      STOP      none
3      HEADER    [45:0] address, [109:46] byte mask, [117:110] release count,
                 [119:118] joined mask
4      DATA0     store bytes 0 to 15 (data bits [127:0])
5      DATA1     store bytes 16 to 31
6      DATA2     store bytes 32 to 47
7      DATA3     store bytes 48 to 63
=====  ========  ==============================================================

The release count is the number of stores that the sending end's egress has
transferred to its mesh since its last link reset, modulo 256. The joined
mask has one bit per module of the sending end (the lower bit is module A).
A bit is set when the sending end accepts store flits on that module, which
is the joined state of section 4.3. The restart number and echo are
described in section 4.4.

4. Link layer
=============

4.1 Stores, tags and credits
----------------------------

Each end numbers the stores that its ingress accepts with an 8-bit store
sequence number, starting at 0 after a link reset. The tag of a store is its
sequence number modulo 128. A store is kept in the 64-slot staging buffer
(slot = sequence number modulo 64) from its ingress transfer until the far
end reports its release through the release count. The ingress therefore
accepts a store only while fewer than 64 stores are kept.

The transmitter keeps three counts: the written count W (stores accepted),
the cut count C (stores whose flits have all been selected for sending) and
the acknowledged count A (the far end's release count as last accepted).
Always A <= C <= W <= A + 64, in modulo-256 distance.

The far end's release counts arrive on both modules and can be reordered.
A received release count c is accepted only when (c - A) mod 256 is at most
(C - A) mod 256. Otherwise it is ignored. A stale count from the lagging
module is then ignored, and no store is freed before its release.

4.2 Cutting and sending
-----------------------

A store is sent as five flits in the order HEADER, DATA0, DATA1, DATA2,
DATA3. Consecutive flits go to the usable modules in turn. A module is
usable when it is enabled in CONTROL, out of PHY reset and joined by the far
end (its bit is set in the far end's last received joined mask). With both
modules usable, the flits of the stream alternate between A and B, so two
consecutive flits on one module never belong to the same bank group. Flits
are cut only in the UP state.

Each module carries a flit in every link cycle while it is enabled and out
of reset. When no store flit is ready, an IDLE flit is sent in the UP state
on a joined module, and an INIT flit in every other case. A module that the
ring disables finishes the flits already selected for it, sends a STOP flit
as its last flit and then holds ``tx_*_valid`` low. When a module sends its
STOP, or enters its PHY reset, its bit in this end's copy of the far end's
joined mask is cleared, and that bit of every joined mask received in the
next 1024 ``core_clk`` cycles is ignored. The time counts from the cycle in
which the STOP enters the transmit FIFO or the PHY reset reaches the core
clock domain. A mask that the far end sent before
it took the STOP can arrive within that time and would otherwise make the
module usable while the far end drops its flits. After a STOP or a PHY reset
the module sends INIT flits until it is usable again, and becomes usable
only when a joined mask received after that time shows it again.

After any reset that reaches a module, and after each of its STOP flits,
``tx_*_valid`` rises again only when two flits wait in the module's
transmit FIFO, so that a write pointer change that reaches ``tx_clk`` one
cycle late at the start of the stream cannot drop it. Release 1.0 applies
the two-flit start after a reset only, so there a module that is enabled
again after its STOP can drop ``tx_*_valid`` for one cycle, which the far
end takes as a link error (4.3). Release 1.1 applies it after a STOP as
well.

The kind and fields of an IDLE or INIT flit are fixed when the flit enters
the transmit FIFO. Up to 14 flits written before a restart can therefore
leave after it has begun, with the release count and joined mask of that
time. Store flits selected before a restart are still sent, and can follow
its first INIT.

4.3 Receiving
-------------

Each module's receive side has a joined state. A module is joined when an
INIT flit that completes the handshake (4.4 rule 4) has arrived on it since
this end's last restart. It stops being joined at a restart, at its PHY
reset, and when a STOP flit arrives on it. The receiver treats a flit as
follows.

- A flit with a CRC error is dropped and counted in CRC_ERRORS. On a joined
  module it is also a link error.
- An INIT flit without CRC error is processed by the handshake rules of 4.4
  on any module, joined or not, and sets the module's expected sequence
  number to its own sequence number plus one.
- Any other flit on a module that is not joined is dropped without an
  error.
- On a joined module, a flit whose sequence number is not the expected one,
  or a link cycle in which ``rx_*_valid`` falls, is a link error. This holds
  for INIT flits too, and the rules of 4.4 are then still applied to the
  INIT. A STOP
  ends the joined state, so the valid low that follows it is no error.
- On a joined module, IDLE and HEADER flits deliver a release count (4.1) and
  the far end's joined mask. HEADER and DATA flits are written to the
  receive banks under their tag. When both modules deliver a joined mask
  in one cycle, which one is taken last is free.

A link error is counted in LINK_ERRORS and starts a restart. Link errors of
both modules in one ``core_clk`` cycle count as two.

4.4 Restart numbers and the handshake
-------------------------------------

Each end keeps a restart number N (8 bits) and the far end's restart number
P, with a valid bit. N is 0 only in the FRESH state after ``core_rst_n``.
Each restart gives N the next value in the sequence 1, 2, ..., 255, 1.
An INIT flit carries N, and as echo the value of P, with the echo valid bit
equal to P's valid bit. INIT flits sent in the DRAIN state carry echo valid
0.

The two modules may deliver flits up to 200 link cycles apart, in each
direction, so an INIT
written before the far end's latest change of restart number can arrive on
the lagging module after an INIT with the new number. P is therefore held
for 256 ``core_clk`` cycles after each change, including its first value
after ``core_rst_n``. An INIT whose restart number
differs from a valid P that has held its value for fewer than 256 cycles is
not processed by the rules below. The far end repeats its INIT flits while it
waits for an answer, so a real change is seen at most 256 cycles late.

The receiving end applies these rules to every other INIT flit without CRC
error, in order, where n is the flit's restart number:

1. If n is 0 while P is valid and non-zero, the far end has been reset. This
   end records P = 0 and, unless it is in the FRESH state, performs a link
   reset (4.6). In the HANDSHAKE and UP states this starts a restart.
2. Otherwise, if n differs from P and this end is UP, or is in HANDSHAKE
   with at least one module joined, this end restarts and records P = n.
   Once a module is joined, store flits of the far end's session may have
   been accepted, and they must not meet the far end's replay after its
   restart.
3. Otherwise this end records P = n.
4. If the flit's echo is valid and equals N, n is not 0, and this end is in
   the HANDSHAKE or UP state, the module joins, the flit's release count
   is offered to 4.1, and the flit's joined mask becomes the far end's
   joined mask. In the FRESH state the same condition, with n of any
   value, instead moves this end to HANDSHAKE with N = 1. An INIT from a far
   end in FRESH (n = 0) never joins a module, so the far end's move to N = 1
   does not restart this end under rule 2.

An INIT is therefore taken as an answer only when it echoes this end's
current restart number, so an INIT sent before the far end saw this end's
latest restart is never mistaken for an answer.

4.5 Link states
---------------

The link state of one end is one of four values, listed below.

=========  =====  ===============================================================
State      Code   Behaviour
=========  =====  ===============================================================
FRESH      0      after ``core_rst_n``: N = 0, INIT on every enabled module that
                  is out of reset, nothing cut
DRAIN      1      restart step 1: release the complete stores at the head of the
                  tracker, wait for the egress to empty, then clear the tracker
HANDSHAKE  2      INIT on every enabled module that is out of reset
UP         3      stores are cut and released
=========  =====  ===============================================================

A restart is caused by a link error, by a ring request (RESTART register, in
the HANDSHAKE and UP states only), by rule 2 of 4.4, by a link reset
in the HANDSHAKE and UP states, and by the PHY reset of a module that is
joined on the receive side. The last cause matters when the far end's
transmit side of that module is stopped, since the far end then sees no
valid low and would keep sending into a receiver that drops its flits. It counts in RESTARTS and proceeds as
follows.

1. The end enters DRAIN with its next restart number. All modules stop being
   joined, the far end's joined mask is cleared, and cutting stops. The
   receiver finishes the flits already accepted, releases the complete
   stores at the head of the tracker up to the first incomplete one, and
   waits until the mesh has taken every store that it committed, including
   those still being read from the banks. It then discards the
   remaining tracker entries, counting each entry that had any flit in
   RX_DISCARDS. If a link reset is pending, it is applied now (4.6).
   DRAIN lasts as long as the mesh holds the egress, plus 129 cycles for
   the tracker clear.
2. The end enters HANDSHAKE and sends INIT on every enabled module that is
   out of PHY reset, in every link cycle, until that module is joined by
   the far end.
3. The end enters UP when at least one module is joined on its receive side
   and the far end's joined mask is not zero. On entering UP it sets C = A,
   so that the transmitter sends again, in order and with their original
   tags, every store whose release the far end has not reported.

In the UP state a module that is enabled and out of reset but not in the far
end's joined mask keeps sending INIT, so that it joins later. The receiver
counts a store as released only when the mesh takes it, and the release
count in the far end's INIT flits is final for the restart, so every store
is released exactly once and in order across any number of restarts.

4.6 Link reset
--------------

A link reset discards all stores in flight in both directions, so that both
ends start again from store sequence number 0. It happens at the end of
``core_rst_n`` (everything is cleared anyway), and when an INIT from the far
end shows that the far end has left a core reset (4.4 rule 1). It is applied
at the end of DRAIN: the staged stores A to W-1, whose release the far end
has not reported, are discarded and counted in TX_DISCARDS, W, C, A and the release count become 0, and the tracker starts
at tag 0. The ingress is not ready while a link reset is pending.

Stores lost in a link reset are counted at both ends but never released
partly. Outside of core resets, no store is lost, torn, repeated or
released out of order, whatever flits are corrupted, lost or delayed.

4.7 Valid stores and release order
----------------------------------

The receiver writes HEADER and DATA flits into five bank groups (HEADER and
DATA0 to DATA3) at the address given by the tag, and records the arrival of
each flit in the tag's entry. It commits the entry at the head of the
tracker when all five flits have arrived and fewer than two committed
stores wait for the mesh. A committed store reaches ``mesh_out_valid``
without further conditions.

When flits from both modules target the same bank group in the same cycle,
one is written and the other waits in the conflict queue. Which one waits,
and the order in which bank groups are written, are free. They are not
visible at the ports.

A bank entry is written again only after the far end has learned of its
release, so the release read of a tag never meets a write to the same tag.

4.8 Throughput and latency
--------------------------

Each direction sustains one store per 2.5 link cycles, which keeps every
lane of both modules busy, while the two modules deliver flits at most 100
link cycles apart and each flit is captured at the far end at most three
link cycles after its launch edge. A store keeps its staging slot until the
far end reports its release, which the far end can do only after the
store's flits on the lagging module have arrived. With this design at both
ends, a slot is held for the lag, plus the launch-to-capture time of both
directions, plus 42 to 46 ns in the two designs. The 64 slots cover 160 ns
at the full rate, and beyond that they set the rate. At 200 link cycles
apart each direction carries one store per 3.8 to 3.9 link cycles (design
specification, section 9.2).

From the ``rx_fclk`` edge that captures the last flit of a store to
``mesh_out_valid`` high for that store, with no other store waiting and the
egress ready, takes at most 11 ``core_clk`` cycles plus one ``rx_fclk``
cycle (11.353 ns).

5. Resets
=========

5.1 Reset behaviour
-------------------

Each reset is released through a synchronizer in every clock domain that it
reaches. Each is asserted asynchronously in every domain except ``tx_clk``,
where a module's reset (``core_rst_n`` and its PHY reset together) is
asserted through a synchronizer too, so that the transmit pins change only
at a rising edge of ``tx_clk`` (section 5.4). The table below gives what
each reset clears and what the other end sees when it is applied alone in
traffic.

===============  ===========================================  ===============================================
Reset            Clears                                        Alone, in traffic
===============  ===========================================  ===============================================
``core_rst_n``   staging buffer, tracker, egress, link        ``mesh_in_ready`` and ``mesh_out_valid`` low;
                 state, counters, both sides of all four      both modules send ``tx_*_valid`` low. The far
                 crossing FIFOs, both modules' launch and     end restarts, then performs a link reset when
                 capture registers                            this end's first INIT (restart number 0) arrives
``phy_a_rst_n``  module A's capture, FIFOs, launch register   module A sends ``tx_a_valid`` low and ignores
                 and sequence numbers in every clock domain,  its receive pins. The far end restarts on the
                 and its joined states                        valid low. The link comes up again on module B,
                                                              and module A joins when its reset ends
``phy_b_rst_n``  as ``phy_a_rst_n`` for module B              as ``phy_a_rst_n``
``ring_rst_n``   the ring node and CONTROL and RESTART        CONTROL returns to its reset value (both modules
                                                              enabled) and a pending restart request is lost.
                                                              Traffic continues
===============  ===========================================  ===============================================

The PHY resets reach the core clock domain through a synchronizer on both
edges, so the core logic sees a module go down and come back at a clock
edge, never part way. "Valid low" in the table above means from the third
rising edge of ``tx_clk`` after the assertion, or the fourth (section 5.4).

5.2 Minimum lengths
-------------------

A reset must be held low for at least the time below. Each figure is 16
cycles of the slowest clock that the reset reaches.

===============  ===========  ===============================================
Reset            Minimum      Clocks reached
===============  ===========  ===============================================
``core_rst_n``   160 ns       core_clk, rx_fclk_a, rx_fclk_b, tx_clk, and
                              ring_clk through the status refresh handshake
``phy_a_rst_n``  16 ns        core_clk, rx_fclk_a, tx_clk
``phy_b_rst_n``  16 ns        core_clk, rx_fclk_b, tx_clk
``ring_rst_n``   160 ns       ring_clk
===============  ===========  ===============================================

The minimum counts only time in which every clock that the reset reaches is
running. A far die may stop ``rx_fclk_*`` while its PHY retrains. The PHY
reset of that module must then stay low until the clock has run for 16 of
its cycles. In the same way ``tx_clk`` must run while a reset that reaches
it is held: the transmit domain is cleared, and its valid pins are low,
only after four rising edges of ``tx_clk`` with the reset low.

5.3 First cycles after a reset
------------------------------

The behaviour of each port in the first cycles after a reset ends is given
below. The first cycle ends at the first rising edge of the clock after the
release.

===============  ===============================================================
Reset            Ports after the rising edge of the reset
===============  ===============================================================
``core_rst_n``   ``mesh_in_ready`` is low in the first two ``core_clk`` cycles
                 and high from the fourth cycle at the latest. A store offered in
                 the first cycle waits and is taken when ready rises.
                 ``mesh_out_valid`` stays low until a store is released. Each
                 enabled module starts sending INIT within 12 ``tx_clk`` cycles.
                 Receive flits are dropped for the first two ``rx_fclk`` cycles.
``phy_*_rst_n``  as ``core_rst_n`` for that module's transmit and receive pins.
``ring_rst_n``   words arriving in the first two ``ring_clk`` cycles are dropped;
                 ``ring_out_valid`` is low until the first word has passed the
                 node. From the third cycle every word is handled, and the
                 first valid word is a command word even if a command word was
                 dropped in the cycle before.
===============  ===============================================================

5.4 Transmit pins at a reset
----------------------------

A module's transmit pins (``tx_*_valid``, ``tx_*_data``) change only in the
time step of a rising edge of ``tx_clk``, at every phase of a reset's
assertion or release. After the module's reset asserts, the module
launches two more flits, or three when the reset's first synchronizer stage
resolves late, each whole, in sequence and at an edge, and sends valid low
from the third rising edge of ``tx_clk`` after the reset reaches that stage
(the fourth). Valid therefore falls at most 3.94 ns after the assertion at
the pin, or 4.94 ns, since the reset may take up to 941 ps to reach the
stage. While valid is low in reset the data pins may still change at an
edge. The far end takes the flits before the valid low as it takes any
flit, and the valid low that follows on a joined module is a link error
(section 4.3).

From power-up both modules' ``tx_*_valid`` are unknown until the fourth
rising edge of ``tx_clk`` with a reset held, and ``tx_*_data`` until the
first flit after the release. The forwarded clocks ``tx_fclk_*`` follow
``tx_clk`` from its first edge.

Release 1.3 and earlier asserted the transmit domain's reset
asynchronously: valid fell in the time step of the assertion, without a
flit after it, and a reset was cleared without ``tx_clk`` running.

6. Configuration ring
=====================

6.1 Ring words and packets
--------------------------

The nodes of the configuration ring are daisy-chained from ``ring_out`` to
the next node's ``ring_in``. A packet is two valid words on consecutive ring
cycles, a command word and a data word. A valid word is a command word unless
the previous cycle carried a command word, so packets may follow each other
without a gap. The command word's fields are listed below.

=========  ===========  ==============================================
Bits       Field        Values
=========  ===========  ==============================================
[15:14]    op           0 read request, 1 write request, 2 read
                        response, 3 write acknowledge
[13:10]    node         destination node
[9:4]      address      register address
[3:0]      reserved     forwarded unchanged
=========  ===========  ==============================================

The data word carries the write data of a write request and the register
value of a response. In a read request it is ignored.

6.2 Node behaviour
------------------

Every word passes the node with a latency of two ``ring_clk`` cycles. A
request whose node field equals ``ring_node_id`` is answered in place: the
op becomes a response (2 for a read, 3 for a write), the node and address
are kept, and the data word carries the register's value, after the write
for a write request. Every other word, including responses, requests for
other nodes and a lone command word, is forwarded unchanged.

6.3 Registers
-------------

The registers are listed below. Bits that the table does not name read 0
and ignore writes. Unlisted addresses read 0 and ignore writes.

========  ===========  ======  =======  ===========================================================
Address   Name         Access  Reset    Fields
========  ===========  ======  =======  ===========================================================
0x00      ID           RO      0x0D2D   identification
0x01      CONTROL      RW      0x0003   [0] module A transmit enable, [1] module B transmit enable
0x02      RESTART      RW      0x0000   [0] write 1 to request one restart; reads 1 from that write
                                        until the request is complete and its handshake into the
                                        core clock domain has ended; a write while it reads 1 has
                                        no effect
0x03      STATUS       RO      -        [1:0] link state (4.5), [3:2] receive joined, [5:4] far
                                        end's joined mask, [7:6] module in reset (its PHY reset
                                        or ``core_rst_n``), [15:8] restart number N; bit 2, 4
                                        and 6 are module A
0x04      CRC_ERRORS   RO      0        flits with a CRC error, any module
0x05      LINK_ERRORS  RO      0        link errors
0x06      RESTARTS     RO      0        restarts begun
0x07      RX_DISCARDS  RO      0        tracker entries discarded at restarts and link resets
0x08      TX_DISCARDS  RO      0        staged stores discarded by link resets (release not
                                        reported)
========  ===========  ======  =======  ===========================================================

The counters saturate at 0xFFFF and are cleared by ``core_rst_n`` only.
STATUS and the counters are kept in the core clock domain. The ring reads a
copy that is refreshed continuously while ``core_rst_n`` is released, so a
value read then is at most 1 us old. A read while ``core_rst_n`` is
asserted returns a whole snapshot taken before the reset, in which [7:6]
shows PHY resets only, or an unknown value in the reset at power-up. The first snapshot after the release
reaches the ring within four ``ring_clk`` cycles.

A core reset clears neither CONTROL nor a pending restart request, and the
core clock domain follows both through the reset. A change of CONTROL
reaches the core clock domain within 4 ``core_clk`` cycles of the
response's data word. A restart request starts a restart within 4
``core_clk`` cycles in the HANDSHAKE and UP states, and is dropped in the
FRESH and DRAIN states and while ``core_rst_n`` is asserted. A request is
complete when it starts a restart or is dropped.

7. Where requests meet
======================

The outcome wherever two requests meet on one resource is listed below.

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
Flits from both modules for one bank group in       One is written, the other waits in the conflict queue. Which
one cycle                                           one waits is free.
Release read of a tag and a flit for that tag       Cannot occur: a tag is reused only after its release is
                                                    reported (4.7).
Two release counts from the two modules             Each is offered to 4.1 in arrival order; the acceptance rule
                                                    makes the order free.
Ring write to CONTROL during traffic                Takes effect at a flit boundary of the module. Flits already
                                                    selected for a disabled module are sent before its STOP;
                                                    later flits go to the other module. No store is torn.
Ring restart request during traffic                 A restart (4.5). Stores in flight are sent again; none is lost
                                                    or repeated.
Ring read of a counter while it counts              Returns a value from the last refresh (6.3).
Ingress transfer in the cycle ``core_rst_n``        Not taken: ready is low.
rises
Restart while stores wait at a stalled egress       DRAIN waits for the mesh to take them, then discards the rest;
                                                    the far end sends the discarded stores again.
Both modules disabled                               The link cannot come up; stores wait in staging and the
                                                    ingress stops when staging is full.
=================================================  ==============================================================
