Release-1.2: a single lane starved beside a bonded pair
=======================================================

The top bench run ``lock_noise`` (case ``noise``) runs lanes 0 (250 Mbaud)
and 1 (200 Mbaud) single and lanes 2 and 3 (250 Mbaud) as a pair, 950
Msym/s in all, with ``m_axis_tready`` held high. Lane 0 loses entries for a
reason that has nothing to do with lock. Its queue fills to 127 entries,
and from position 641 every fifth entry of lane 0 is dropped:

::

    ERROR 7310.178 ns [lock_noise] lane 0: positions 641 to 641 dropped where no loss is allowed
    lane 0: 928 entries, last position 999, 72 with drop flag
    BENCH FAIL: 72 errors in test lock_noise

Cause
-----

A clk_q cycle carries one beat of up to two entries. Lane 0 writes 5
entries per 11 clk_q cycles, lane 1 writes 4 and the pair 5 positions. Two
behaviours of ``ins_arbiter`` together keep lane 0 from ever being read
alone:

- A one-entry beat is not pushed while the output register holds a beat,
  even when that beat leaves on the same edge (``push`` requires
  ``beat_double | ~out_valid``). So the cycle after every sent beat is lost
  to a single lane with no partner. The interface states no such wait.
  The RTL adds it so that only full beats queue up behind a stalled stream.
- Rule 3 of the interface's "Release and arbitration" allows a one-entry
  beat only if no second releasable entry exists, and by rule 1 a single
  lane cannot share a beat with a pair. When lane 0 has the turn, lane 1 is
  empty and the pair is releasable, the pair gets the beat and the turn
  stays with lane 0.

The cycles below come from a testbench of ``ins_arbiter`` alone with
writers at the case's rates. The pattern repeats every 11 cycles, and the
table shows its first seven.

.. list-table::
   :header-rows: 1
   :widths: 8 8 20 20 44

   * - Cycle
     - Turn
     - Releasable
     - Beat
     - Why
   * - n
     - 2
     - 0, pair
     - pair
     - the pair's turn
   * - n+1
     - 3
     - 0, pair
     - pair
     - lane 0 comes first, finds no single partner and yields (rule 3)
   * - n+2
     - 3
     - 0, 1
     - 0 and 1
     - turn passes to the pair
   * - n+3
     - 2
     - 0, pair
     - pair
     -
   * - n+4
     - 3
     - 0, 1
     - 0 and 1
     -
   * - n+5
     - 2
     - 0
     - none
     - lane 0 alone, output register still holds the beat of n+4
   * - n+6
     - 2
     - 0, pair
     - pair
     - the register is free, but it is the pair's turn

Every free cycle follows a sent beat, and the next cycle always brings the
pair or lane 1. Lane 0 is read only beside lane 1, 4 entries per 11 cycles
against the 5 it writes. Its queue gains one entry per 11 cycles, and once
it is full one entry in five is dropped (72 of 1,000). The same happens
with the ``singles`` carriers when lanes 2 and 3 are bonded, since only the
rates matter.

Throughput of the current rules
-------------------------------

With ``m_axis_tready`` high a one-entry beat costs two clk_q cycles and a
full beat one. At ``r`` entries per clk_q cycle per lane (250 Mbaud gives
r = 0.4545), a single lane alone needs ``2r <= 1``, one single lane beside
a pair needs ``3r <= 1`` and a group of three (one pair beat, one held
third beat per position) also needs ``3r <= 1``, or 183 Mbaud. Two single
lanes beside a pair are read only as a couple, so the faster one drains at
the slower one's rate.

The table gives the highest rate per lane that the arbiter testbench
carries without a drop over 40,000 clk_q cycles, for four write phases, in
steps of 5 Mbaud. "275" means that no limit was found up to 275 Mbaud.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Lanes (all at 250 Mbaud)
     - Needed, Msym/s
     - Current rules
     - Fixed
   * - four single
     - 1,000
     - 275
     - 275
   * - three or two single
     - 750, 500
     - 275
     - 275
   * - one single
     - 250
     - 275 (one beat per two cycles)
     - 275
   * - two pairs, one pair
     - 1,000, 500
     - 275
     - 275
   * - two single and a pair
     - 1,000
     - only at exactly equal single rates
     - 275, any mix of single rates
   * - one single and a pair
     - 750
     - 180 (540 Msym/s), fails
     - 275
   * - group of three
     - 750
     - 180 (540 Msym/s), fails
     - 275
   * - group of three and a single
     - 1,000
     - at equal rates, but with the group at 250 Mbaud every single rate
       from 100 to 225 Mbaud fails
     - 275, any single rate

Two single lanes beside a pair fail at any rate difference: 250 and 249
Mbaud lose 238 entries in 200,000 cycles, 150 and 100 Mbaud lose 18,054.
Lanes with independent symbol clocks never run at exactly the same rate.

The requirements ask for the stream to carry four carriers at up to 250
Mbaud (1.0 Gsym/s against 1.1) with bonding of up to three carriers per
group. The failing case (950 Msym/s, no carrier above 250 Mbaud, one pair)
is well within that, and so are the single-and-pair and group-of-three
mixes at 750 Msym/s, which the current rules cannot carry either.

The existing runs missed it. ``workload`` has a group of three and a single
lane at the same rate, and the other cases with groups have no single lane
or one. ``lock_empty`` has the failing mix (lanes 0 and 1 bonded, lane 2 at
250 and lane 3 at 200 Mbaud), but its 1,000 symbols per lane end before the
queue is full. A debug copy of the bench that prints the queues shows lane
2's queue at 68 entries by input sample 3046 on the current RTL, and at 1
on the fixed copy.

Fix
---

We keep the yield of rule 3, which costs nothing once the held beat goes,
and drop the wait. Rule 3 of "Release and arbitration" becomes:

    3. A group with nothing releasable is passed over. A beat carries one
       entry (``tkeep = 12'h03F``) only if no second releasable entry
       exists in the clk_q cycle in which the beat is formed. Such a beat
       is sent like a full one and never waits for the output register, so
       with ``m_axis_tready`` high a beat leaves in every clk_q cycle in
       which an entry is releasable.

In ``rtl/ins_arbiter.v`` (not applied):

.. code-block:: diff

    @@ -228,9 +228,9 @@
             end
         end
     
    -    // A one-entry beat waits while the output register is taken, so only full beats
    -    // queue up behind a stalled stream.
    -    wire       push = beat_valid & ~skid_valid & (beat_double | ~out_valid);
    +    // A one-entry beat is pushed like a full one. Holding it while the output register
    +    // was taken cost a bubble per one-entry beat and starved a single lane beside a pair.
    +    wire       push = beat_valid & ~skid_valid;
         wire [3:0] sent = push ? ((4'b0001 << first_lane) | ({3'b000, beat_double} << second_lane)) : 4'b0000;
         wire [3:0] consume = sent | discard;

Behind a stalled stream the skid register may now hold a one-entry beat.
With a 28-cycle stall every 600 cycles the arbiter testbench's deepest
queue reaches 14 or 15 entries on both copies, and the top bench's
``workload`` and ``stall`` runs still pass with no drop.

ECO size
~~~~~~~~

No register changes. In the routed top's netlist (``6_final.v`` in the top
flow's results), ``push`` is net ``_08152_``, driven by ``_30295_``
(OA21x2) from ``~out_valid``, ``_08136_`` (``beat_double``, fanout 19) and
``_08151_`` (``beat_valid & ~skid_valid``). Its complement ``_08326_``
comes from ``_30476_`` (OAI21x1) on the same three nets. The fix makes the
first a buffer and the second an inverter of ``_08151_``, or ties their A1
pins high: two cells, nothing else. The next-state logic of ``out_valid``
and ``skid_valid`` reads ``push`` and keeps its function, because ``push``
still contains ``~skid_valid``. Paths only get shorter. These nets were
traced by hand. No ECO was made and no equivalence check was run.

Runs on a fixed copy
--------------------

The diff was applied to a copy of the RTL in a build folder. Both copies
were built in Verilator as sign-off builds the top bench, against one copy
of the testbench from the working tree. Every run was done on both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Current RTL
     - Fixed copy
   * - top ``lock_noise``
     - FAIL, 72 errors, lane 0 928 of 1,000 entries
     - PASS, lane 0 1,000 of 1,000, no drop flag
   * - top, the twelve runs of the design's bench
     - 12 PASS
     - 12 PASS
   * - top ``lock_empty``, ``lock_fade``
     - PASS
     - PASS
   * - top ``workload``, ``symbols_per_q_cycle``
     - 4.0000
     - 4.0000
   * - queue unit bench, six scenarios
     - 6 PASS
     - 6 PASS
   * - queue unit bench, write to ``m_axis_tvalid`` with the stream idle
     - 4 to 7 clk_car cycles
     - 4 clk_car cycles
   * - four-state reset, RTL
     - ``RESET PASS``
     - ``RESET PASS``, 12 outputs
   * - debug run, case ``singles`` with lanes 2 and 3 bonded, lane 0's
       queue at input sample 6726
     - 127 entries
     - 1 entry

The fixed copy sends more beats for the same entries (2,966 against 2,887
in ``workload``, 7,190 against 6,893 in ``pair``), since lone entries now
leave at once. The latency stays inside the interface's 2 to 4 clk_q
cycles.

Not run: sign-off's coverage, mutant and gate-level checks on the fixed
copy, the lane bench (the lane does not change), and any timing. The debug
run with ``singles`` bonded fails on both copies on symbol mismatches of
lanes 2 and 3 (the case's expectations were made with those lanes
unbonded), and its first 30 errors are the same on both. The throughput
figures come from the arbiter testbench with ideal writers, not from the
lanes.
