=====================================
Lanner-D2D protocol models
=====================================

1. Models
=========

Two Murphi models check the link layer of the Lanner-D2D interface
specification (section 4) before its RTL is written. ``model/link.m`` holds
the messages between the two ends of a link. ``model/tracker.m`` holds the
receive steering, tracker and release pipeline of one end, cycle by cycle.
Both are checked with rumur, and ``model/run.sh`` builds and runs every
check (``make model``) in ``build/model``, or in the folder named by
``MODEL_BUILD``.

The rule changes proposed in section 5 are in the committed link model,
each behind a constant, so that the specification as written can still be
checked.

2. Link model
=============

2.1 Contents
------------

The model holds two ends. End 0 accepts stores at its ingress and cuts
them, end 1 releases them at its egress. Both ends run the whole link layer:
link states FRESH, DRAIN, HANDSHAKE and UP, restart numbers with echo,
the far restart number P, per-module joining and the far end's joined mask,
INIT, IDLE, STOP, HEADER and DATA flits, release counts with the acceptance
rule of 4.1, DRAIN with release of the complete prefix and the wait for an
empty egress, replay from the acknowledged count on entering UP (C = A) and
the link reset of 4.6.

Each direction is one channel that holds the flits in flight on both
modules. Flits of one module stay in order. A flit may be overtaken by at
most one younger flit of the other module, which is the bounded skew
between the modules. The staging slots, tracker entries and egress register
hold a ghost store identity, so every check of data and order compares
identities instead of payloads.

The faults are listed below. Each fault costs one unit of the fault budget.

=========================  ========================================================
Fault                      Effect in the model
=========================  ========================================================
lost or corrupted flit     a flit in flight becomes BAD (CRC error, sequence gap or
                           one cycle of valid low)
PHY reset                  the module of one end stays in reset, its in-flight
                           receive flits are lost and the far end sees valid low
ring disable               the module sends STOP and goes quiet, and the ring may
                           enable it again later or never
ring restart request       a restart in HANDSHAKE or UP
core reset                 one end returns to FRESH, the far end sees valid low on
                           both modules and must perform a link reset
=========================  ========================================================

2.2 Sizes
---------

The sizes keep the ratios of the design, so that counts and tags wrap as
they do in silicon. They are listed below.

======================  =========  ==========
Quantity                Model      Design
======================  =========  ==========
stores kept (staging)   2          64
tags                    4          128
counts (modulo)         8          256
flits per store         2          5
restart numbers         1 to 6     1 to 255
flits in flight         2 per      FIFO depth
                        direction
module skew             1 flit     a few link
                                   cycles
egress registers        1          2
faults per run          1          none
core resets             1          none
======================  =========  ==========

Store counts are kept relative to the acknowledged count A of end 0, which
removes the eight rotations of every state. The shift is suspended while a
link reset is owed, because the absolute 0 of that reset matters.

3. Tracker model
================

3.1 Contents
------------

Each model step is one ``core_clk`` cycle. In a cycle each module may
present one flit at decode. The steering stage selects at most two flits for
the five bank groups (HEADER, DATA0 to DATA3), at most one per group, and
loads them into the bank write register of their group (valid and store).
Flits waiting in the 4-entry conflict queue are selected first, then the new
flits in either order. A flit that finds its group taken waits in the queue.
In the next cycle each full write register writes its bank and sets the
flit's arrival bit, and is emptied unless steering loads it again.

The completion check reads the arrival mask as registered at the end of the
previous cycle. It commits the head entry when all five bits are set and
fewer than two committed stores have not yet been taken by the mesh,
counted from the start of the cycle (the bank read stage included). The
banks are read in the next cycle and the store is loaded into one of the two
egress holding registers after that. ``mesh_out_ready`` is a free input in every cycle.

The far end is a cutter that hands flits to the modules in turn, within a
credit window of half the tags, and learns each release as soon as the mesh
takes the store, which is the earliest that a tag can be reused. A restart
request empties the crossing FIFOs, lets the conflict queue and the write
registers empty, releases the complete prefix, waits for the egress to
empty, clears the arrival masks and replays from the release count.

Bank entries are made undefined once their store is read, and all of them
at the clear, because their old contents are never read again in a correct
design. A read of a bank entry that was not written since then stops the
run. The DRAIN cycle count is set to zero at the clear as well, since it is
used only in DRAIN.

3.2 Sizes
---------

The sizes are listed below.

======================  =========  ==========
Quantity                Model      Design
======================  =========  ==========
tags                    8          128
credit window           4          64
flits per store         5          5
conflict queue          4          4
bank write registers    5          5
holding registers       2          2
flits per crossing      4          8
FIFO
restarts per run        2          none
======================  =========  ==========

4. Properties
=============

The properties and the model that checks each are listed below, with the
number of the design review finding that each covers. A message that a
state does not expect stops the run with an error.

===============================================  =======  =================================================
Property                                         Model    Check
===============================================  =======  =================================================
a staging slot has one owner                     link     ingress writes only a free slot
a tag is not reused before its release is        both     a store flit falls within the tracker window and
known                                                     finds its arrival bit clear
a tracker entry holds one store                  both     every flit written matches the entry's store
non-tearing                                      both     a released store carries the flits of exactly
                                                          one store
order                                            both     stores are released in sequence, none twice and
                                                          none lost except by a link reset
no credit from nothing (R3)                      link     a release count frees only released stores
counts                                           link     A <= C <= W <= A + 2 at every step
handshake settles (R1)                           link     at most two restarts per end after the last fault
                                                          or recovery action
stale INIT                                       link     no module joins on an INIT sent before the
                                                          receiving end's last restart
no spurious link reset                           link     rule 1 of 4.4 fires only after a far core reset
restart with stores at a stalled egress (R8)     both     covered by the order and window checks with the
                                                          mesh stalled at any point
replay after a link error                        link     no store is released after an older one that was
                                                          dropped
module down without STOP                         link     the link comes up on the other module
no deadlock                                      both     rumur deadlock detection, see below
conflict queue                                   tracker  never more than 4 entries, no flit waits more
                                                          than 3 cycles
holding registers (R7)                           tracker  a committed store always finds a register
DRAIN ends                                       tracker  within 12 cycles of ``mesh_out_ready`` high
release read                                     tracker  never meets a write to the same tag
arrival after the bank write                     tracker  no store is seen complete while a flit of it is
                                                          in a write register, and every flit of a
                                                          committed store is in its bank
clear after the write registers                  tracker  the arrival masks are never cleared while a
                                                          write register is full
===============================================  =======  =================================================

Progress is checked as freedom from deadlock. In the link model a control
flit is sent only when it would change the receiving end's state, so a link
that can neither come up nor release a store runs out of rules once the
fault is spent and every recovery action is taken. A fault that keeps a
module down is offered as lasting, without a recovery action, so the check
covers a link that must come up on the other module. rumur's own liveness
check was tried first and did not finish on these state spaces.

5. Counterexamples and rule changes
===================================

In the traces below end X is the model's end 0, which cuts the stores, and
end Y is end 1, which releases them.

5.1 Stale FRESH INIT taken as a far-end reset
---------------------------------------------

This was found with no fault at all, at the first bring-up. The trace has
eight steps.

1. Both ends leave core reset. End X sends two INIT flits with restart
   number 0 on module A.
2. End Y takes the first, records P = 0 and answers with INIT (0, echo 0).
3. X takes the answer, enters HANDSHAKE with N = 1 and sends INIT (1,
   echo 0) on module B.
4. Y takes the INIT on module B before the second INIT on module A (one flit
   of skew). It records P = 1 and enters HANDSHAKE.
5. Y takes X's second INIT on module A. Its restart number is 0 while P = 1,
   so rule 1 of 4.4 reports a core reset of X. Y restarts and performs a
   link reset, which discards the stores that its ingress had accepted,
   although X was never reset.

Proposed change to rule 1: an INIT with restart number 0 while P is valid
and non-zero is taken as a far-end reset only when it arrives on a module
that has delivered an INIT with restart number P since P was last recorded.
On any other module it was sent before the far end left FRESH, and it is
ignored. Each module keeps order, so on such a module the INIT with restart
number 0 was sent after the far end left FRESH. The receiver keeps one bit
per module. The committed model carries this change (``FRESH_HISTORY``).

Bench test: release both core resets together with module A of end X
delayed by one link cycle against module B. End Y must count no restart
and no TX_DISCARDS, and the stores accepted before the link came up must be
delivered.

5.2 Restart not followed by an end in HANDSHAKE
-----------------------------------------------

This was found in a bring-up with one ring restart request. The trace has
25 steps.

1. The ends bring the link up. End X enters UP while end Y is still in
   HANDSHAKE with module A joined.
2. X sends the HEADER of store 0 on module A. Y writes it into the tracker.
3. The ring requests a restart at X. X enters DRAIN with N = 2 and sends
   INIT (2) on module A.
4. Y is not UP, so rule 2 of 4.4 does not apply. Y records P = 2, keeps
   module A joined and the tracker entry, and answers with INIT (1, echo 2).
5. X joins, enters UP with C = A = 0 and sends the HEADER of store 0 again.
   Y writes it over the entry that already holds it.

A longer trace with one PHY reset shows the harmful form. Store 0 is
complete and waits at Y's stalled egress when Y's module B is reset. X sees
valid low and restarts, Y (in HANDSHAKE) does not, and X replays store 0,
which Y takes as a new store outside its tracker window. It would be
released a second time one tag cycle later.

Proposed change to rule 2: an end also restarts on an INIT whose restart
number differs from P when it is in HANDSHAKE and has a joined module, a
tracker entry in use or a store at egress. With it, rule 4 must not join a
module on an INIT with restart number 0, because the far end's own exit
from FRESH would then restart this end. The committed model carries both
parts (``JOINED_RESTART``).

Bench test: at end X, request a restart through the ring in the cycles
between X entering UP and end Y entering UP, with one store cut. Repeat
with Y's egress stalled holding a complete store and Y's module B reset.
No store may be released twice, and both ends must count one restart.

5.3 Older restart number on the lagging module
----------------------------------------------

This was found with the change of 5.2 in place, in a run with a PHY reset
that ends again (that run is no longer part of the suite, see section 7).
The trace has 25 steps.

1. Module B of end X is reset and released while the link is up. X sends
   INIT (1, echo 1) on module B.
2. End Y sees valid low on module B and restarts with N = 2. X restarts with
   N = 2 when Y's INIT arrives.
3. X sends INIT (2, echo 2) on module A, which overtakes the older INIT
   (1, echo 1) still in flight on module B. Y records P = 2 and joins
   module A.
4. Y then takes the older INIT (1) from module B. P changes back while
   module A is joined, so Y restarts with N = 3 and X follows. The next
   older INIT on the lagging module restarts Y again, and the handshake
   does not settle.

With rule 2 as written, the older INIT only changes P while the end is in
HANDSHAKE, which the next INIT on the other module corrects. No check of
the specification as written reached it in the UP state.

Proposed change: restart numbers are compared as serial numbers. An INIT
whose restart number is 1 to 127 behind P (modulo 255) is ignored. The
committed model carries this change (``SERIAL_RESTART``), with 6 numbers,
so that 1 or 2 behind is older.

5.4 Rules adopted in the interface specification
-------------------------------------------------

The change of 5.2 is in the interface specification as proposed (4.4 rules
2 and 4). For 5.1 and 5.3 the specification took a different rule: P is
held for 256 core cycles after each change, and an INIT whose restart number
differs from P during the hold is not processed. It rests on the bound of
200 link cycles between the two modules, within which every older INIT on
the lagging module arrives. The models have no time and check the per-module
rule of 5.1 and the serial comparison of 5.3 in place of the hold. The hold
itself is checked by the unit bench of link control and by the top-level
bench (stale INIT 0 at start-up, a far restart and a far core reset inside
the hold), not by a model. This difference is open.

6. Decisions
============

The specification leaves the following open. The models take the choices
below.

- The sending end of the link model cuts stores in one direction only. The
  other direction carries INIT, IDLE and STOP flits, so DRAIN at the sending
  end never waits for its egress.
- A PHY reset clears the module's receive joined state and its bit in the
  far end's joined mask. The module is used again only after the far end
  reports it joined.
- Every reset is longer than the flight time of a flit, so flits in flight
  into a side that enters reset are lost. The valid low of a reset is not
  overtaken by older flits of the other module.
- The ring enables a module again only after its STOP has been sent.
- The tracker commits complete stores in the DRAIN and HANDSHAKE states as
  well as in UP.
- The ingress accepts stores in every link state, except in core reset and
  while a link reset is pending.
- A FRESH side reset before it was answered looks to the far end exactly
  as before, so no link reset is expected for it.
- A store accepted before a far-end core reset and never sent may be
  delivered after it, when the near end was FRESH or never in UP.
- Steering writes queued flits before new ones. Which of two new flits is
  written first is free and both orders are checked.
- The completion check counts committed stores not yet taken from the
  start of the cycle, which is the value that a registered ready gives.
- The tracker window of a flit is checked when it leaves its write register
  for the bank, because that is where its tag is used.
- A control flit equal to the last one still in flight on its module is not
  sent, and neither is one that would not change the receiving end. The
  receiver would apply the same values again.

7. Results
==========

The checks of ``model/run.sh`` gave the results below with four threads.
Each build of a copy takes about 40 s (rumur and gcc), four at a time.

=======================  ===========  ======  =====================================
Check                    States       Time    Result
=======================  ===========  ======  =====================================
link-bring-up            1,947,116    20 s    pass, no fault
link-lost-flit           3,918,405    43 s    pass
link-restart             7,649,893    93 s    pass
link-module-down         74,104       1 s     pass
link-stop-rejoin         27,306       1 s     pass
link-core-reset          11,974,176   150 s   pass
tracker                  321,504      53 s    pass
link-bring-up-restart    36,184,100   336 s   pass (``--long`` only)
=======================  ===========  ======  =====================================

The link checks take 308 s together and the tracker 53 s. With the builds,
``model/run.sh`` takes about 7 minutes. The times depend on the load of the
machine, and the same link checks took 281 s in an earlier run. The
bring-up with a ring restart takes longer than five minutes, so it runs
only with ``--long``. The state counts are exact, while the figures of a
run that stops on an error depend on the thread schedule.

With the write registers added and the stale bank entries and DRAIN count
kept, the tracker check had not finished after 600 s (3.65 million states).
Those fields are therefore made undefined as described in 3.1. Before the
write registers the tracker took 925,607 states and 112 s.

``model/run.sh --self-test`` checks the models as the specification is
written, and passes only if each of these copies fails as shown below.

=======================  ==========================  ==========================================
Copy                     Change                      Expected error
=======================  ==========================  ==========================================
link-as-written          rules 1, 2 and 4 of 4.4 as  far end taken as reset although it was not
                         written, no fault
link-handshake-as-       as above, bring-up with     flit written twice into one tracker entry
written                  one ring restart
tracker-one-register     commit counts only the      committed store finds no holding register
                         holding registers (R7)
tracker-early-arrival    arrival bit set at          store seen complete only after its last
                         steering, a cycle before    bank write
                         the bank write
tracker-idle-no-         write registers left out    clear starts with a bank write register
registers                of the idle test of DRAIN   full
=======================  ==========================  ==========================================

Both copies for the write registers were also run once with the check
named above removed. Early arrival then stops at the commit, because the
store's last flit is not yet in its bank. The idle test without the
registers clears the masks while a queued HEADER waits in its register, and
the replayed HEADER then finds the arrival bit that the register set after
the clear (flit written over an arrived flit).

In the tracker the conflict queue never held more than one flit, and no
flit waited more than one cycle, which is within the two entries found in
the design review. This was found by adding an invariant for each bound,
again with the write registers in place (321,504 states), and is not part
of the suite.

The following were not run or are not covered:

- two faults in one run, and a fault during the bring-up except a ring
  restart (``--long``),
- a PHY reset that ends while the link runs. It passed once with the rule
  changes (20,881,536 states, 227 s) but does not fit the time limit with
  the other checks. Re-joining after a module was down is covered by the
  ring disable and enable,
- store traffic in both directions at once,
- a CRC that passes a corrupted flit, the flit sequence numbers themselves
  (a gap is modelled as BAD) and the counters of the ring registers,
- livelocks other than repeated restarts,
- the tracker's clock crossings, decode latency and the latency figure.
