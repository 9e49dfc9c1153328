Release 1.2: test expectations under the lock score
===================================================

Release 1.2 turns the lane's lock counter into a score (the plan, section
"Signal processing", paragraph *Lock*). A quiet detector output whose
symbol reaches 64 on either rail adds 1 up to 63, a quiet one below the
floor takes 4, a loud one clears the score, and so does any edge on which
the capture register holds no valid channel output. ``sts_lock`` is bit 5.
We changed the model to this rule and regenerated every case with
``python3 model/make_cases.py`` (same seeds, same stimulus). The cases
``empty``, ``noise`` and ``fade`` stay.

What was run:

- ``python3 model/test_model.py``: 97 checks, 0 failures. Its lock checks
  were seen to fail on three altered copies of the model: without the
  ``C.valid`` clear (2 failures), with a cost of 1 instead of 4 (6) and
  with the score saturating at 32 (4).
- The generator's lock guards stop it on a bad model. Without the
  ``C.valid`` clear it stops with ``fade: lane 0 reads locked after the
  channel stops``, and with a floor of 30 with ``noise: lane 0 has an
  on-time interpolant of 38``.
- The lane RTL against the new expectations: a copy of the lane testbench
  (with its error print limit raised), compiled with Icarus in a build
  folder, on every lane that a case gives the lane bench (``singles`` 1, 3
  and 3 with the rate windows, ``empty`` 2 and 3, ``noise`` 0 and 1,
  ``fade`` 0 and 2). Every output of the RTL matched the model in every
  cycle, 0 mismatches in all 9 runs. With release 1.1's
  ``singles/outputs_lane1.hex`` the same bench reports 155 mismatches, all
  on ``sts_lock``. The bench's own lock reference still follows the
  per-symbol rule, so its lock check reported errors in 5 of the 9 runs.
  The bench is not part of this record, and the top-level testbench was
  not run.

What changed
------------

Against release 1.1 only ``sts_lock`` changes. The loop does not read the
score, so every ``input.hex``, ``apb.hex``, ``apb2.hex``,
``expected_lane*.hex``, ``gap.hex``, ``segment.hex`` and
``channel_lane*.hex`` of the six older cases is byte for byte the same
(``git diff --stat`` against release 1.1 lists the six ``case.txt`` files
and three ``outputs_lane*.hex`` files of ``singles``, nothing else). The
score can only lower lock, because a score of 32 needs 32 counting outputs
since the last clear, and each of them also raised release 1.1's counter.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - File
     - Lane
     - Cycles where ``sts_lock`` was 1 and is now 0, and why
   * - ``singles/outputs_lane1.hex``
     - 1
     - 95 to 102 (start-up), 221 to 344 (the gap), 4401 to 4423 (the
       channel stops after cycle 4399)
   * - ``singles/outputs_lane3.hex``
     - 3
     - 221 to 328 (the gap), 4401 to 4423 (the channel stops)
   * - ``singles/outputs_lane3_rate.hex``
     - 3
     - 221 to 328 (the gap), 2358 to 2367 and 2960 to 2969 (below-floor
       symbols while the score climbed, 5 outputs later each). This run
       is not locked at the end in either release.
   * - ``*/case.txt``
     - all
     - The first-lock column, below, and ``never`` where it read ``None``

The causes, in order of how often they occur:

- Start-up. The first four detector outputs (cycles 9, 11, 13 and 15, or
  9, 12 and 14 at 200 Mbaud) come while the bank's delay line fills and
  their symbols are below the floor. They leave the score at 0, so lock
  comes 4 outputs (8 or 9 cycles) later. With 0, 3, 4 or 5 such outputs a
  250 Mbaud lane locks at cycle 78, 84, 87 or 89.
- A gap in ``smp_valid``. ``C`` holds the first invalid output in cycle
  220 of ``singles``, 2200 of ``holdback_224_225`` and 3300 of
  ``regroup``, and every score clears on that cycle's closing edge, so lock
  reads 0 from the next cycle. It returns 87 cycles after the first valid
  output (103 at 200 Mbaud). Release 1.1 kept lock through the gap. Only a
  gap that covers an even input index clears the score, because
  ``ch_valid`` of output m is the valid of ``x[2m]``. In the ``singles``
  stimulus without its gap, one invalid sample at index 1000 clears every
  lane's score at cycle 500, while one at index 1001 gives no invalid output
  and no lane loses lock there.
- The end of the input. The model's drain and the lane bench drive
  ``ch_valid`` = 0 after the last channel output, which clears lock one
  cycle later.
- A below-floor symbol while the score climbs after a clear. It costs 5
  outputs (``holdback_224_225`` lane 2, symbol 55 at 4249;
  ``pair_0_2`` lane 0, symbol 50 at 5989).

.. list-table::
   :header-rows: 1
   :widths: 20 7 11 11 51

   * - Case
     - Lane
     - First lock, 1.1
     - First lock, 1.2
     - Other cycles no longer locked
   * - ``workload``
     - 0
     - 137
     - 137
     - none (a symbol of 49 at 2507 costs 4 while locked)
   * -
     - 1
     - 78
     - 86
     - none
   * -
     - 2
     - 146
     - 146
     - none
   * -
     - 3
     - 78
     - 87
     - none
   * - ``holdback_224_225``
     - 0
     - 104
     - 104
     - 2201 to 2308 (gap)
   * -
     - 1
     - 78
     - 170
     - 2256 to 2308 (gap). Release 1.1 locked at 78 and cleared at 85 on
       ``|E|``
   * -
     - 2
     - 148
     - 148
     - 2201 to 2273 (gap, where release 1.1 cleared on ``|E|`` at 2274),
       4314 to 4320
   * -
     - 3
     - 78
     - 87
     - 2201 to 2308 (gap)
   * - ``pair_0_2``
     - 0
     - 78
     - 87
     - 6010 to 6020
   * -
     - 1
     - 78
     - 87
     - none
   * -
     - 2
     - 78
     - 87
     - none
   * -
     - 3
     - 124
     - 124
     - none
   * - ``singles``
     - 0
     - 78
     - 87
     - 221 to 328 (gap)
   * -
     - 1
     - 95
     - 103
     - 221 to 344 (gap)
   * -
     - 2
     - 78
     - 87
     - 221 to 328 (gap)
   * -
     - 3
     - 130
     - 130
     - 221 to 328 (gap)
   * - ``fullscale``
     - 0
     - never
     - never
     - none
   * -
     - 1
     - 78
     - 85
     - none
   * -
     - 2
     - never
     - never
     - none
   * -
     - 3
     - 78
     - never
     - every cycle (clipping products, below)
   * - ``regroup``
     - 0
     - 78
     - 87
     - 3301 to 3540 (gap, where release 1.1 cleared on ``|E|`` at 3541)
   * -
     - 1
     - 78
     - 87
     - 3301 to 3606 (gap)
   * -
     - 2
     - 78
     - 87
     - 3301 to 3605 (gap)
   * -
     - 3
     - 78
     - 87
     - 3301 to 3606 (gap)

On the new cases, release 1.1's rule (replayed on the same detector
outputs) locks every lane of ``empty`` and ``noise`` at cycle 78 (95 at
200 Mbaud), and ``fade`` lane 0 at 78 with no carrier present. The model
now gives:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Lock
   * - ``empty``
     - Never. Every symbol is 0 and the score stays 0.
   * - ``noise``
     - Never. The largest symbols are 38, 28, 38 and 28, and the score
       stays 0 although the detectors are quiet.
   * - ``fade``
     - Lane 0 locks at 1250, after its carrier arrives (ramp in cycles 1100
       to 1320). Lane 2 locks at 87, falls at 2413 as its carrier fades
       (ramp from 2200 to 2420, 9 below-floor outputs from cycle 2379) and
       locks again at 3456 (ramp back from 3300 to 3520). Lanes 1 and 3
       (200 Mbaud, -300 and +300 ppm) lock at 103 and clear only on
       ``|E|``, as in release 1.1. Every lane clears at 6601, when the
       channel stops.

Margin above the floor
----------------------

A carrier of amplitude 240 gives few symbols below the floor, because the
symbol is the interpolated root-raised-cosine signal, not a matched filter's
output. Outside start-up (the first 20 cycles) and the 120 cycles after
each invalid channel output, the six older cases hold four such quiet
outputs in about 57,000 on carrier lanes: 49 (``workload`` lane 0), 55
(``holdback_224_225`` lane 2), 25 and 50 (``pair_0_2`` lane 0). Under the
per-symbol rule each of them cost 32 outputs of lock. Now each costs 4 from
the score, and only the two that came while the score climbed delay lock.
The smallest counted symbol per carrier lane is 66 to 138, and the 1st
percentile of counted symbols is 143.6 to 175.8 (7.0 to 8.8 dB above the
floor), leaving out the overdriven lane 1 of ``fullscale``. These figures
come from ``python3 model/lock_study.py margins``, which runs the six cases
through the model in about four minutes.

fullscale's lanes without a carrier
-----------------------------------

Lanes 0, 2 and 3 of ``fullscale`` see only clipping products. Lanes 0 and 2
have large symbols (up to 1666 and 1708, 98% at the floor) and stay
unlocked in both releases because their detectors are never quiet for 32
outputs in a row. Lane 3 has a quiet detector and read locked from cycle 78
in release 1.1. Its symbols reach 457, but 958 of its 2997 outputs (32%)
are below the floor, so its score loses 0.6 per output on average and it
never locks.

Leakage into an empty channel
-----------------------------

We ran the model (``channelize`` and ``run_lanes``) on two 250 Mbaud QPSK
carriers of amplitude A per rail from ``stimulus.carrier``, in channels 0
(+100 ppm) and 2 (-150 ppm), with channels 1 and 3 empty. We used 220,000
input samples, about 50,000 detector outputs per lane, lanes at kp 13, ki
12, lock level 768. At 300 we repeated it with three more seeds.
Each quiet output was sorted into one that counts (+1) or one below the
floor (-4). From those shares we also worked out the chance that a score
with independent steps reaches 32 within 100,000 outputs, from 0, by
iterating its distribution over the states 0 to 32.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 14 44

   * - A
     - rms per rail
     - At the floor
     - Mean step
     - Independent steps, P(32)
     - Model, lanes 1 and 3
   * - 240
     - 64
     - 46%
     - -1.71
     - 1.4e-6
     - never locks, best score 21 and 20
   * - 270
     - 72
     - 54%
     - -1.31
     - 3.6e-4
     - never locks, best score 25 and 26
   * - 300
     - 80
     - 60%
     - -0.95 to -1.01
     - 0.016 to 0.033
     - locks in 6 of 8 lane runs, first at output 15,800 to 31,700,
       locked under 0.1% of the time
   * - 330
     - 88
     - 66%
     - -0.70
     - 0.46
     - both lanes lock (outputs 8,800 and 12,300), 0.1% of the time
   * - 360
     - 97
     - 70%
     - -0.48
     - 0.999
     - both lock (outputs 1,400 and 2,000), 0.5 to 1.1% of the time
   * - 420
     - 113
     - 77%
     - -0.14
     - 1
     - locked 18 to 21% of the time
   * - 480
     - 129
     - 82%
     - +0.10
     - 1
     - locked 74 to 77% of the time (1 input sample clipped)

Release 1.1's rule, replayed on the same outputs, reads every one of these
lanes locked for 99.6 to 99.9% of the time. The independent-step estimate
is low at 300, since the leakage of successive symbols is correlated. So an
empty channel can read locked from neighbours of about 300 per rail, and its
``sts_lock`` means something only with neighbours below about 270. This
is a limit of an absolute floor and stands in the plan as such.

The leakage comes from the bank itself. The 8-tap prototype is 1.3 dB down
at the half spacing of 137.5 MHz and 6.0 dB down at 165 MHz, so a narrower
carrier does not help. The same two carriers at 240 per rail over 60,000
input samples give, in each empty channel:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Roll-off
     - Leakage rms per rail
     - Per amplitude
   * - 0.05
     - 63.0 to 63.4
     - 0.26
   * - 0.1
     - 63.7 to 64.2
     - 0.27
   * - 0.2
     - 67.1 to 67.3
     - 0.28
   * - 0.35
     - 73.2
     - 0.31

Noise above the floor
---------------------

Noise of a high enough level locks an empty channel just as leakage does.
We put complex white Gaussian noise alone at the input (220,000 samples,
seeds 1 and 2, no clipping) and held every lane open loop at ``W`` = 1.1
samples by zeroing ``P`` and ``I`` after each edge, with lock level 768.
Each lane gives 49,996 detector outputs, and the time locked is counted
after cycle 200.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 16 14 20

   * - Input rms per rail
     - Channel rms
     - At the floor
     - ``E`` rms
     - ``|E| >= 768``
     - Locked
   * - 200
     - 104 to 105
     - 78.0 to 78.7%
     - 86 to 87
     - 0
     - 14 to 28%
   * - 250 (-18.3 dBFS)
     - 130 to 131
     - 85.3 to 85.8%
     - 134 to 135
     - 0.01 to 0.04%
     - 93 to 98%
   * - 300
     - 157
     - 89.4 to 89.9%
     - 193 to 195
     - 0.33 to 0.38%
     - 78 to 83%

``E`` stays near 2 sigma\ :sup:`2`/256 rms for a channel rms of sigma, so
the detector is quiet and the floor decides. At 300 the few loud outputs
are what keep the lane unlocked about a fifth of the time. A carrier that
fades into noise of 250 rms per rail keeps lock, so ``sts_lock`` says that
the detector is quiet and the signal is above the floor, not that a carrier
is present.

Carrier level and 32APSK
------------------------

The same runs with a QPSK carrier in every channel at amplitude A per rail
(about 10,000 outputs per lane, four lanes) give the share of outputs below
the floor and the time locked after cycle 200:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - A
     - Below the floor
     - Locked
     - max(``|sym_i|``, ``|sym_q|``) / A, 1st and 5th percentile
   * - 64
     - 23%
     - 5 to 11%
     - 0.63 to 0.69, 0.78 to 0.81
   * - 72
     - 10%
     - 97 to 100%
     - 0.65 to 0.69, 0.79 to 0.82
   * - 80
     - 4.2%
     - 100%
     - 0.66 to 0.69, 0.81
   * - 96
     - 0.8%
     - 100%
     - 0.68 to 0.69, 0.81
   * - 240
     - 0.01%
     - 82 to 89%
     - 0.64 to 0.66, 0.78 to 0.80

The time unlocked at 240 comes from ``|E| >= 768``, as in release 1.1. A
lone carrier without neighbours does better (1st percentile 0.89 to 0.93 of
A, 18% below the floor and 82% locked at 64).

For 32APSK we used rings of 4, 12 and 16 points with radius ratios 2.84 and
5.27 (phase offsets 45, 15 and 0 degrees), scaled to 240 rms per rail, so
the inner ring sits at 58 per rail. Alone in channel 1 over 50,000 outputs,
4.5% of the outputs fall below the floor (intersymbol interference lifts
part of the inner ring), 0.7% are loud, and the score reaches 63. The
outputs read locked 76% of the time with the score, 81% with release
1.1's rule and 19% with a per-symbol floor. Without the ``|E|`` clear the
score would read locked 99.9% of the time, so the floor costs almost
nothing and the loss comes from loud detector outputs. At 200
rms per rail, 9.1% fall below the floor, no output is loud and it reads
locked throughout. The model's own test holds the pattern of exactly one
below-floor symbol in 8.

Open points
-----------

- Resets were not run through the model. The ``rst_s_n`` row follows from
  ``ch_valid`` being 0 while the bank is in reset. For ``rst_div_n`` we ran
  ``ins_clkgen``, ``ins_pfb`` (8 taps), ``ins_dft4`` and ``ins_lane`` in
  Icarus, with behavioural stand-ins for the clock gate, clock mux and
  reset synchronizer wrappers, on a constant input that holds the score at
  63. With ``rst_div_n`` low for 6 clk_s edges the score and ``sts_lock``
  stayed frozen, the lane captured ``ch_valid`` = 0 on E2 to E10, the score
  cleared on E4 and counted again from E14. That unit run was made with a
  testbench outside the repository and is not kept. The top bench's run
  ``lock_gap``, added later, pulls ``rst_div_n`` low for 4 clk_s cycles on
  the ``workload`` input and checks that every locked lane reads unlocked
  and then locks again (record "release-1.2: testbench for the lock
  score", section "Gaps and the divider reset at the top"). It checks
  ``sts_lock`` only, not the cycles at which the score clears.
- The leakage, noise, level and parity figures rest on the model's QPSK and
  32APSK stimulus at 250 Mbaud with roll-off 0.1. ``model/lock_study.py``
  reproduces them with the commands in the table below (run from the
  repository root, one to four at a time, 4 to 33 s each).
- Lock still falls on ``|E| >= cfg_lock_level`` exactly as in release 1.1,
  and outside start-up and gaps that is why a carrier lane of the cases
  reads unlocked. The lock level of 768 is a setting of the cases, not part
  of this change.

Every leakage, noise, level and parity figure above came out the same from
these commands, with two small differences. The script counts detector
outputs after cycle 200 only (49,909 per lane for noise), so at 300 rms per
rail the share of loud outputs reads 0.32 to 0.38%. With the stimulus seed of ``singles``
itself (``parity``), lane 3 has already lost lock at cycle 485 in all three
runs, gap or not, so the even index clears the locked lanes 0 to 2 at 500.
With seed 1 all four lanes fall at 501. In the even run lane 1 (200 Mbaud)
also drops once more soon after it locks again (594, or 640 with seed 1),
which we did not look into.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figures
     - Commands (``python3 model/lock_study.py ...``)
   * - Leakage into an empty channel, first table
     - ``leakage A`` for A of 240, 270, 300, 330, 360, 420 and 480, and
       ``leakage 300 --seed S`` for S of 1, 2 and 3
   * - Leakage per roll-off, prototype response
     - ``rolloff``
   * - Noise above the floor
     - ``noise S --seed 1`` and ``noise S --seed 2`` for S of 200, 250 and
       300
   * - QPSK carrier level
     - ``qpsk A`` for A of 64, 72, 80, 96 and 240, and ``qpsk A --lone
       --samples 88000`` for A of 64, 96, 112 and 240
   * - 32APSK
     - ``apsk 240`` and ``apsk 200``
   * - Gap parity
     - ``parity --seed 1`` and ``parity``
   * - Margin above the floor in the older cases
     - ``margins``
