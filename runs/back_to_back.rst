======================================
Store rate of two designs back to back
======================================

1. Cause
========

Release 1.5's documents gave one store per 2.5 link cycles in each
direction up to 130 link cycles of lag between the modules, a slot held for
the lag plus 25 to 27 ns, and 3.5 link cycles per store at 200 link cycles
(runs/release_1_5.rst section 4). Those figures came from the testbench's
far die, a behavioural model that releases a store as soon as its flits
have arrived and reports the count in its next flit. A store keeps its
staging slot until the far end reports its release, so the far end's own
release and report time lies in the loop. When the far end is this design,
that time includes its receive crossings, steering, the tracker's
completion check, the release and the transmit crossing of the report,
and the rate against lag is lower.

2. Bench
========

``tests/back_to_back`` connects two instances of the RTL of release 1.5
(state ``2992593820fe``), left and right, each module's transmit pins to
the same module's receive pins at the other end, with the forwarded clock
as the receive clock. Each flit is sampled in the middle of its link cycle
and presented on the falling edge of the forwarded clock, so with no added
flight it is captured at the first rising edge after its launch edge, one
link cycle later. ``+flight=N`` adds N link cycles to both modules in both
directions, and ``+lag_b=L`` adds L more to module B. Clocks are nominal
(``core_clk`` 1.0625 GHz, ``tx_clk`` 1.0 GHz) with random phases at each
end, resets are released apart, each ingress offers a new store in every
``core_clk`` cycle and each egress is always ready. After the first store
is released at both ends, 4 us of traffic pass, and then for 20 us each
direction counts ``tx_clk`` cycles per HEADER flit at the sender's pins and
``rx_fclk_a`` cycles per store at the receiver's egress. Every released
store is compared with the next store sent, and a run fails when a store
differs, when a store arrives that was never sent, or when no store is
released within 8 us. The synchronizers are nominal, since the late
synchronizer model is not used here.

3. Runs
=======

``make back-to-back`` was run on a clean clone of commit ``5d1003b`` with
an empty ``HOME``, 8 jobs, in 66 s. Its three steps printed:

.. code-block:: text

   tests/back_to_back/run.sh --flight 0 --seeds 50 --jobs 8
    lag_b  runs   tx min   tx max   rx min   rx max  slot held (ns)
        0    50    2.500    2.500    2.500    2.500               -
      100    50    2.500    2.500    2.500    2.500               -
      105    50    2.500    2.500    2.500    2.500               -
      110    50    2.500    2.500    2.500    2.500               -
      115    50    2.500    2.532    2.500    2.532        46 to 47
      120    50    2.578    2.607    2.578    2.607        45 to 47
      130    50    2.734    2.763    2.735    2.763        45 to 47
      140    50    2.890    2.917    2.890    2.917        45 to 47
      150    50    3.049    3.068    3.051    3.070        45 to 46
      200    50    3.816    3.837    3.819    3.837        44 to 46
   back_to_back: PASS
   tests/back_to_back/run.sh --flight 2 --seeds 30 --jobs 8
    lag_b  runs   tx min   tx max   rx min   rx max  slot held (ns)
        0    30    2.500    2.500    2.500    2.500               -
      100    30    2.500    2.500    2.500    2.500               -
      105    30    2.500    2.500    2.500    2.500               -
      110    30    2.500    2.514    2.500    2.514        51 to 51
      115    30    2.575    2.589    2.575    2.589        50 to 51
      120    30    2.652    2.667    2.653    2.667        50 to 51
      130    30    2.807    2.815    2.806    2.816        50 to 50
      140    30    2.961    3.001    2.961    3.001        50 to 52
      150    30    3.117    3.129    3.116    3.127        49 to 50
      200    30    3.877    3.906    3.876    3.906        48 to 50
   back_to_back: PASS
   back_to_back: PASS (failure expected and seen by the bench in 4 of 4 runs with tests/cases/rx_release_data_bit_flip.patch)

Each row covers both directions of every run. The slot column is 64 times
the transmit figure less the lag, taken only from runs that the slots
slowed below 2.5. It still holds both launch-to-capture times, 2 ns in the
first step and 6 ns in the second, so the two designs account for 42 to
46 ns of it in both steps. Full rate needs a hold of at most 160 ns.

The third step builds the RTL with ``tests/cases/rx_release_data_bit_flip.patch``,
which flips data bit 0 of every store whose address ends in 0x5a, and runs
without the RTL's assertions. The store check failed in all four runs, for
example ``BACK_TO_BACK FAIL 1124.640 ns: left egress store 40: addr
1a66eb74b95a mask 635557c8e1f746a8, expected addr 1a66eb74b95a mask
635557c8e1f746a8, data differs``. The check that stores are released at
all failed in a trial of ``tests/back_to_back/run.sh --fault
tests/cases/tx_cutter_store_ready_low_bits.patch --seeds 2 --lags "0 200"``
(``no store released within 8000 ns (left 0, right 0)`` in all four runs).

4. Documents before and after
=============================

The documents now give the back-to-back figures with the flight time as a
condition (interface specification 4.8, design specification 9.2, the
README's release 1.5 section). The bench's far die gives the figures below
on the left, from runs/release_1_5.rst section 4.

==================================  ==================  ==========================
Item                                Bench's far die     Two designs back to back
==================================  ==================  ==========================
Most lag at 2.5 per store           130 link cycles     110 (launch to capture 1),
                                                        100 (launch to capture 3)
Slot held                           lag + 25 to 27 ns   lag + both launch-to-capture
                                                        times + 42 to 46 ns
Link cycles per store at lag 200    3.497 to 3.514      3.816 to 3.906
==================================  ==================  ==========================

5. Not run
==========

The ends run at the same nominal frequency, so no frequency offset between
the two dies was run. The lag is whole link cycles on module B only, the
flight time is whole link cycles, and no run had the far end's ingress
idle. The bench runs on the RTL alone, not on a netlist, and under nominal
synchronizers. The slot hold time is derived from the rate, not timed.
