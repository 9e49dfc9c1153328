Insolation-STR plan
===================

Insolation-STR takes one wideband complex sample stream of 1.1 GS/s, splits
it into four 275 MHz channels, recovers the symbol timing of the carrier in
each channel, and hands the symbols to the demapper on one 96-bit
AXI4-Stream. It is built in ASAP7 at 1.1 GHz as a top level ``ins_top`` and
four copies of one hardened lane ``ins_lane``. Release 1.3 adds a 1,200 MHz
speed grade, with 1.2 GS/s and 300 MHz channels. One layout of each level is
then built at 1,200 MHz and signed off at both grades (section "Speed
grades"). The ports and registers are
specified in the interface document; this plan specifies the arithmetic,
the clocking, the floorplan and the budgets.

.. contents::
   :local:

Signal processing
-----------------

Every operation below is exact integer arithmetic on two's complement
values. ``floor(a / 2^k)`` is an arithmetic shift right. ``sat_n(a)`` clips
``a`` to the range of an n-bit signed word. The reference model in
``model/`` implements exactly these steps and is the bench's source of
expected data.

Filter bank
~~~~~~~~~~~

The prototype ``h[0..4T-1]`` (``T`` = ``TAPS``, 6 planned) is a Kaiser
windowed sinc (cutoff 0.15 of the sample rate, beta 5) scaled to a sum of
2048 and rounded, with the rounding error put on the two centre taps. It
passes a carrier of 250 Mbaud in each channel and attenuates everything
from 0.375 of the sample rate, which would alias after decimation by two,
by at least 55 dB. The coefficients are fixed:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - T
     - h[0] ... h[4T-1]
   * - 4
     - 2, -2, -26, -54, -17, 143, 392, 586, 586, 392, 143, -17, -54, -26, -2, 2
   * - 5
     - 1, 7, 12, -5, -47, -76, -21, 158, 406, 589, 589, 406, 158, -21, -76,
       -47, -5, 12, 7, 1
   * - 6
     - -2, -2, 5, 18, 21, -7, -62, -90, -24, 166, 413, 588, 588, 413, 166,
       -24, -90, -62, -7, 21, 18, 5, -2, -2
   * - 7
     - 0, -3, -7, -6, 9, 28, 29, -9, -72, -100, -25, 171, 418, 591, 591, 418,
       171, -25, -100, -72, -9, 29, 28, 9, -6, -7, -3, 0
   * - 8
     - 1, 3, 1, -6, -13, -9, 12, 37, 35, -10, -79, -107, -26, 174, 420, 591,
       591, 420, 174, -26, -107, -79, -10, 35, 37, 12, -9, -13, -6, 1, 3, 1

For output ``m`` (sample indices as in the interface document, ``x[n]`` = 0
for samples captured with ``smp_valid`` low or before the bank left reset),
each branch ``p`` = 0..3 sums its ``T`` taps on I and on Q separately:

``v_p[m] = floor((sum_{t=0}^{T-1} h[p + 4t] * x[2m - p - 4t] + 512) / 1024)``

The largest ``sum |h|`` is 3048, so ``|v_p|`` stays below 6100 and fits 14
bits without saturation. The four-point DFT and the phase correction of the
two-times oversampled bank give channel ``k`` = 0..3 (centred at ``k`` times
275 MHz, channel 3 being -275 MHz):

``X_k[m] = sum_{p=0}^{3} j^(k p) * v_p[m]`` (``j (a + jb) = -b + ja``)

``Z_k[m] = (-1)^(k m) * X_k[m]``

``ch_k[m] = sat_12(floor((Z_k[m] + 1) / 2))`` on I and Q

Lane ``L`` receives channel ``k = L``. ``ch_valid`` of output ``m`` is the
valid of ``x[2m]``. The bank has unity gain in its passband, so a carrier
of amplitude A at the input appears with amplitude A in its channel.

Lane
~~~~

The lane is a cycle-exact machine on clk_car. It is described by its
registers; each line gives the value a register takes on a clk_car edge,
computed from register values before that edge. A lane whose
``cfg_enable`` is 0 holds every register below at its reset value (0) and
produces no output strobe; so does a lane in reset.

*Input.* The capture register ``C`` takes ``ch_i``, ``ch_q`` and
``ch_valid`` on every edge. When ``C.valid`` is 1 the delay line shifts:
``D0 <- C``, ``D1 <- D0``, ``D2 <- D1``, ``D3 <- D2``, and the flag ``dv``
is set for one cycle (``dv <- C.valid``).

*Interval and NCO.* The interval register ``W`` (Q4.28, unsigned) is
loaded on every edge with

``W <- clamp(cfg_rate - P - I_eff)``, ``I_eff = RV ? R : I``

where ``P`` and ``I`` are the loop filter's registers and ``R``, ``RV`` the
lane's registered copies of ``rate_val`` and ``rate_valid``. The sum is
taken at full width; a result below 2\ :sup:`28` (one sample) gives
2\ :sup:`28`, one of 2\ :sup:`32` or more gives 2\ :sup:`32` - 1, and either
sets ``sts_clamp`` for as long as ``W`` holds the clamped value.

The NCO register ``N`` (Q4.28) holds the time of the next interpolant,
counted in channel samples from ``D2``. On an edge with ``dv`` = 1:

- if ``N < 2^28``, an interpolant is due between ``D2`` and ``D1`` with
  ``mu = N[27:18]`` (10 bits); the strobe loads stage F1 below and
  ``N <- N + W - 2^28``, and the phase flag ``H`` toggles;
- otherwise ``N <- N - 2^28``.

``N`` is 0 after reset and enable, so the first valid sample gives an
interpolant with ``mu`` = 0. An interpolant loaded while ``H`` is 0 is a
midpoint, one loaded while ``H`` is 1 is on time (a symbol).

*Farrow interpolator* (cubic Lagrange, four basepoints, on I and Q
separately). F1, loaded by a strobe (the "mu register"):

- ``d3 = -D3 + 3 D2 - 3 D1 + D0``
- ``d2 = D3 - 2 D2 + D1``
- ``d1 = -2 D3 - 3 D2 + 6 D1 - D0``
- ``c0 = D2``, ``mu``, the on-time flag, valid

Then one stage per edge, each carrying ``mu``, ``c0``, the flag and valid:

- F2: ``e2 = 3 d2 + floor(d3 * mu / 1024)``
- F3: ``e1 = d1 + floor(e2 * mu / 1024)``
- F4: ``q1 = floor(e1 * mu / 1024)``
- Y (the interpolant register): ``y = sat_12(c0 + floor(q1 * 10923 / 65536))``

This is ``y = x(k + mu)`` of the cubic through ``D3..D0`` with the
coefficients scaled by six (10923 is 65536/6 rounded).

*Gardner detector.* A midpoint interpolant is stored in ``M`` on the edge
after ``Y`` holds it. An on-time interpolant ``Y`` gives on the next edge

- ``G <- M * (Y - O)`` on I plus the same on Q (two products, one sum),
- ``O <- Y``, and the symbol register ``sym_i``, ``sym_q`` takes ``Y``
  with ``sym_valid`` = 1 for one cycle,

and on the edge after that ``E <- sat_16(floor(G / 256))`` with its
valid. The output register ``ted_err`` takes ``E`` one edge later, with
``ted_valid``.

*Loop filter.* On the edge after ``E`` is valid:

- ``P <- sat_32(E * 2^kp)``
- ``I <- sat_32(I + floor(E * 2^ki / 256))`` while ``RV`` is 0. While ``RV``
  is 1 the lane follows the group, ``I <- R`` on every edge, so that ``I``
  already holds the group's estimate when ``RV`` falls and the rate does not
  step when the lane leaves.

``ted_int`` is a registered copy of ``I``. ``kp`` and ``ki`` are
``cfg_kp`` and ``cfg_ki``.

*Lock.* In release 1.1 ``sts_lock`` only said that the detector was quiet,
and the detector is just as quiet on an empty channel, so the lock now also
asks for symbols that reach a floor.
The lane keeps a 6-bit lock score in its ``lock_count`` register, which was
the plain counter of release 1.1, so the rule adds no register. On each
clk_car edge of an enabled lane the first row that applies sets the score:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Before the edge
     - Score after the edge
   * - Reset, or ``cfg_enable`` = 0
     - 0
   * - ``C.valid`` = 0
     - 0
   * - ``E`` valid and ``|E| >= cfg_lock_level``
     - 0
   * - ``E`` valid and ``|sym_i| >= 64`` or ``|sym_q| >= 64``
     - score + 1, at most 63
   * - ``E`` valid, symbol below 64 on both rails
     - score - 4, at least 0
   * - Otherwise
     - unchanged

``sts_lock`` is bit 5 of the score, so it reads 1 while the score is 32 or
more. The rails are two's complement, so -64 reaches the floor and -63 does
not. From 0 a carrier locks with its 32nd consecutive counting output, as
in release 1.1. A symbol below the floor costs 4 instead of clearing the
score, so a stream with fewer than one below-floor symbol in five gains
score on average and one with more loses it. From a full score
(63) lock falls with the 8th below-floor output (63 to 31).

The score moves on the edge after ``E`` is valid, the same edge as ``P``
and ``I`` (c+3 from the interpolant register at c). On that edge the symbol
register still holds the on-time interpolant of the same output, loaded at
c+1, because on-time interpolants are at least two clk_car cycles apart.
A register put between ``E`` and the score would make the compare read the
next symbol, so none may be added unless ``sym_i`` and ``sym_q`` are
delayed with it. The compare adds a path of one clk_car cycle from the
symbol register and ``C.valid`` to the score, without a multicycle
exception. The scan chains do not change.

The floor applies to the interpolant, not to the channel samples. Channel
samples that never leave +/-63 can still give a symbol at the floor (-63,
63, 63, -63 in ``D3`` to ``D0`` at ``mu`` = 512 give 78). The floor is 1/32
of a rail's full scale after the bank (2048), or -30.1 dBFS. Because the
lane has no matched filter, the on-time symbol of a QPSK carrier is not its
amplitude. With four equal 250 Mbaud carriers in the model (so each channel
also carries its neighbours' leakage), max(``|sym_i|``, ``|sym_q|``) has
its 1st percentile at 0.63 to 0.69 of the amplitude and its 5th at 0.78 to
0.82. What the score makes of that, per amplitude at the input:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Amplitude per rail
     - Outputs below the floor
     - Time locked after start-up
   * - 64
     - 23%
     - 5 to 11%
   * - 72
     - 10%
     - 97 to 100%
   * - 80
     - 4.2%
     - 100%
   * - 96
     - 0.8%
     - 100%
   * - 240 (the test cases)
     - 0.01%
     - 82 to 89%

A QPSK carrier therefore holds lock from about 72 per rail (-29.1 dBFS),
and the cases' carriers are 10.5 dB above that. At 240 the time unlocked
comes from ``|E| >= 768``, exactly as in release 1.1, and not from the
floor. 32APSK (rate 3/4, ring ratios 2.84 and 5.27) at 240 rms per rail has
its inner ring at about 58 per rail, one symbol in eight. A stream with one
below-floor symbol in eight gains 7 - 4 = 3 every 8 outputs, and from a
score of 36 it never unlocks. Through the bank and the lane the model
gives 4.5% of its outputs below the floor, because intersymbol interference
lifts part of the inner ring. Over 50,000 outputs the lane reads locked for
76% of them (81% with release 1.1's rule, 19% if each below-floor symbol
cleared lock), and all the loss comes from ``|E| >= 768``. Without that
term it would read locked for 99.9%.

The plan supports carriers of up to 250 Mbaud per channel (the bank's
passband), and the cases run at 200 and 250 Mbaud. The score depends only on
the detector outputs, which come every 2 ``W`` clk_car cycles at any
interval that the NCO allows (``W`` from 1 to 16 samples), and on-time
interpolants stay two cycles apart at every ``W``. A slower carrier
therefore takes longer to reach 32 (352 cycles at 50 Mbaud). The figures in
this section are for 250 Mbaud. The cases use
``cfg_lock_level`` 768 on every lane, except 30000 on lane 1 of
``fullscale`` and 1024 on lane 2 of ``regroup`` after its commit.

Cycle numbers below count clk_car cycles from cycle 0, the first cycle in
which ``C`` holds channel output 0 (channel output ``m`` is in ``C`` in
cycle ``m``). The usual situations:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Situation
     - Lock
   * - Empty channel, or noise below the floor
     - Never gains score, although the detector is quiet (the ``noise``
       case has a largest symbol of 38).
   * - Noise above the floor, no carrier
     - Gains score and can lock. With white Gaussian noise at the input
       and the lanes open loop at ``W`` = 1.1 samples, 200 rms per rail
       (105 in the channel) puts 78% of the symbols at the floor and reads
       locked 14 to 28% of the time, 250 rms (-18.3 dBFS, 131 in the
       channel) 85% and 93 to 98%, and 300 rms (157 in the channel) 90% and
       78 to 83% (model, 50,000 outputs on each of four lanes, two seeds).
       The detector stays quiet on noise, with ``E`` about 2
       sigma\ :sup:`2`/256 rms for a channel rms of sigma, and only 0.35% of
       its outputs reach 768 at 300. A carrier that fades into noise of that
       level therefore keeps lock.
   * - Carrier present from enable
     - Locks at cycle 87 at 250 Mbaud and 103 at 200 Mbaud in the cases
       (78 and 95 in release 1.1). The first three to five outputs come
       while the bank's delay line fills, and their symbols are below the
       floor. At 250 Mbaud lock comes at cycle 78, 84, 87 or 89 when 0, 3,
       4 or 5 of the first outputs are below the floor, and 87 is the
       figure of ``singles`` and of start-up in the cases. A lane enabled
       in mid-traffic sees a full bank from its first output and locks
       after 32 outputs (about 80 cycles).
   * - Carrier that appears later
     - Locks with the 32nd counting output after its symbols reach the
       floor (``fade`` lane 0, ramp in cycles 1100 to 1320, lock at 1250).
   * - Carrier that fades out
     - Lock falls with the 8th below-floor output after a full score and
       returns as from 0 (``fade`` lane 2, ramp down from cycle 2200, lock falls at
       2413 and returns at 3456).
   * - Gap in ``smp_valid``, or a stream that stops
     - The score clears on the edge after ``C`` first holds an output with
       ``ch_valid`` = 0, so ``sts_lock`` reads 0 from the next cycle (cycle
       221 in ``singles``, whose first invalid output is 220). The
       ``ch_valid`` of output ``m`` is the valid of its newest sample
       ``x[2m]`` only. A gap that covers an even input index clears the
       score, but a one-sample gap at an odd index (``x[2m+1]`` only) never
       does, although the zero that it puts in the bank disturbs outputs
       ``m+1`` to ``m+16``. The bank is causal, so only the outputs after
       the gap carry its transient. Lock returns 87 cycles after ``C``
       holds the first valid output in ``singles`` (103 at 200 Mbaud), as
       at start-up.
   * - Group membership
     - Changes neither the rule nor the score.
   * - ``rst_car_n``, the lane's ``rst_n``, a disable
     - Clear the score.
   * - ``rst_s_n``
     - ``ch_valid`` is 0 during the reset, so the score clears and lock
       returns as after a gap.
   * - ``rst_div_n``
     - clk_car stops, so the score and ``sts_lock`` are frozen, and
       ``STATUS`` keeps reporting the frozen lock while the lane produces
       nothing. The same reset holds the filter bank and the DFT output
       register in reset on clk_s, and after the release that register
       holds outputs with ``ch_valid`` = 0 until output 0 of the restarted
       bank, which it loads at E10. The lane captures these invalid outputs
       on its first five clk_car edges (E2 to E10), so the score clears on
       E4 and lock returns as after a gap, counted from output 0. The rest
       of the lane resumes from its frozen state.
   * - ``presetn``
     - Leaves the lanes running. ``STATUS`` shows their lock again once its
       synchronizer has refilled, two pclk cycles after the release.

``sts_lock`` therefore means a quiet detector with a signal above the floor.
It does not say that a carrier is present. The floor is a level test and
cannot tell noise, leakage and a carrier apart. A test of timing content
would, for example one that compares on-time with midpoint power over many
symbols, but it needs registers and is not part of this release.

The floor is absolute, so it cannot tell a carrier from a neighbour's
leakage of the same size, and the score only raises the level at which
leakage locks. We put two 250 Mbaud QPSK carriers of amplitude A per rail in
channels 0 and 2 and ran the model for about 50,000 detector outputs on
each of the empty lanes 1 and 3. Their detectors are quiet on every output.
We also worked out, from the measured share of outputs at the floor, the
chance that a score with independent steps reaches 32 within 100,000
outputs.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 12 16 34

   * - A
     - Leakage rms per rail
     - Outputs at the floor
     - Mean step
     - Independent steps, P(32)
     - Model, two lanes
   * - 240
     - 64
     - 46%
     - -1.71
     - 1.4e-6
     - never locks (best score 21)
   * - 270
     - 72
     - 54%
     - -1.31
     - 3.6e-4
     - never locks (best score 26)
   * - 300
     - 80
     - 60%
     - -1.0
     - 0.02 to 0.03
     - locks in 6 of 8 runs (4 seeds), under 0.1% of the time
   * - 360
     - 97
     - 70%
     - -0.48
     - 0.999
     - locks within 2,000 outputs, 0.5 to 1.1% of the time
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
     - locked 74 to 77% of the time

So an empty channel can read locked once its neighbours reach about 300 per
rail, 1.9 dB above the cases' carriers, and reads locked most of the time
from 480. Up to 270 per rail it never locked in these runs, and the
``sts_lock`` of an empty channel means something only while its neighbours
stay below about 270 per rail. The leakage comes from the bank's own overlap
of adjacent channels (the prototype is 1.3 dB down at the half spacing of
137.5 MHz and 6 dB down at 165 MHz), so a narrower carrier spectrum does not
reduce it. With the same two carriers the model gives 0.26 A per rail in
each empty channel at roll-off 0.05, 0.27 A at 0.1, 0.28 A at 0.2 and
0.31 A at 0.35. Independent
steps understate the risk, because the leakage of successive symbols is
correlated. Release 1.1 read every empty channel as
locked. Lane 3 of ``fullscale`` sees clipping products with 32% of its
symbols below the floor and no longer locks, and lanes 0 and 2 stay
unlocked because ``|E|`` is not quiet for 32 outputs in a row.

*Loop latency.* From the interpolant register (edge c) the lane's own loop
reaches ``G`` at c+1, ``E`` at c+2, ``P`` and ``I`` at c+3, ``W`` at c+4,
``N`` at c+5 and the mu register at c+6, against the limit of 8.

Bonding estimator
~~~~~~~~~~~~~~~~~

``ins_bond`` keeps one estimate ``R_g`` for each of the two groups. Its
registers, on clk_car:

- input register, for each lane ``j``: ``TE_j <- ted_valid_j ? ted_err_j : 0``
- group sum, for each group ``g`` with ``n`` members (1 to 3):
  ``S_g <- floor(sum_{j in g} TE_j * K_n / 65536)``, with ``K_1`` = 65536,
  ``K_2`` = 32768, ``K_3`` = 21845
- integrator: ``R_g <- sat_32(R_g + floor(S_g * 2^ki_g / 256))``, ``ki_g``
  from the ``BOND`` register
- output register, for each lane: ``rate_val_j <- R_g`` of its group and
  ``rate_valid_j <- 1`` while it is a member; a lane that leaves keeps the
  last estimate on ``rate_val`` with ``rate_valid`` = 0.

Through the estimate the loop runs: ``E`` at c+2, ``ted_err`` at c+3, the
top input register at c+4, ``S`` at c+5, ``R`` at c+6, the top output
register at c+7, the lane's ``R`` at c+8, ``W`` at c+9, ``N`` at c+10 and
the mu register at c+11, against the limit of 12. Seeding and leaving are
specified under "Commit" in the interface document.

Queues and arbiter
~~~~~~~~~~~~~~~~~~

The queue write side, the release rules and the beat format are specified
in the interface document. Each queue is one ``fakeregfile_128x64``, written
on clk_car and read on clk_q.

Clocking
--------

The block has one clock root. The ``clk_s`` port passes the scan mux
(``ins_clkmux``, scan_clk while ``test_mode`` is 1) and then three
clock-gate wrappers (``ins_cgate``) side by side. One is always enabled for
clk_s, and two are enabled from a 2-bit counter on the muxed root for clk_car
(every second pulse) and clk_q (every fourth). The counter only drives gate
enables, so it is in no clock path and the three trees start at the same
depth. pclk has its own scan mux. In shift mode ``test_mode`` opens every
gate through its test enable and scan_clk reaches every register.

.. list-table::
   :header-rows: 1
   :widths: 11 21 18 13 13 9 9 6

   * - Clock
     - Defined on
     - Waveform
     - Period, 1,100 MHz
     - Period, 1,200 MHz
     - Setup, 1,100
     - Setup, 1,200
     - Mode
   * - clk_s
     - port ``clk_s``
     - 
     - 909 ps
     - 833 ps
     - 27 ps
     - 25 ps
     - func
   * - clk_car
     - output of the clk_car gate
     - ``-edges {1 2 5}`` of clk_s
     - 1,818 ps
     - 1,666 ps
     - 55 ps
     - 50 ps
     - func
   * - clk_q
     - output of the clk_q gate
     - ``-edges {1 2 9}`` of clk_s
     - 3,636 ps
     - 3,332 ps
     - 110 ps
     - 100 ps
     - func
   * - pclk
     - port ``pclk``
     - asynchronous
     - 10 ns
     - 10 ns
     - 300 ps
     - 300 ps
     - func
   * - scan_clk
     - port ``scan_clk``
     - 
     - 10 ns
     - 10 ns
     - 300 ps
     - 300 ps
     - shift

The setup uncertainty is 3% of each period, and the hold uncertainty is
8 ps on every clock at both grades.

The generated clocks are high for half a clk_s period and rise with the
clk_s edges given in the interface document (section "Clocks"), so every
path between clk_s, clk_car and clk_q is timed at its real edge relation. A
multicycle path between them is allowed only where an RTL enable guarantees
it, with a written reason in the SDC and an assertion in the testbench. The
plan needs none. In shift mode ``test_mode`` is held at 1 by case analysis.
``scan_en`` stays timed at both levels, since the tester switches it
between shift and capture cycles. The lane's SDC defines clock clk_car on
its ``clk_car`` port in func and clock scan_clk on the same port in shift.

The lane's scan_en budget in shift is taken from the top's tree. In release
1.1's top, scan_en runs from its port (0 to 5,000 ps after the mean scan_clk
arrival) through a chain of up to 14 buffers to the lanes' pins. Against
scan_clk at the same lane's ``clk_car`` pin it arrives at most 6,864.8 ps
late (``u_lane0`` at SS) and at least 71.2 ps early (``u_lane3`` at FF,
116.2 ps at SS). The lane counts its input delays from the register that
sees scan_clk nearest the mean, 111.2 ps (early) to 132.9 ps (late) after
the pin at SS and 66.1 to 78.2 ps at FF, so the budget is 6,732 ps late and 5 ps early at
both corners. On the released lane, scan_en then keeps 2,211 ps of setup at
SS and 5.5 ps of hold at FF (``u_farrow.f2_d1_i[9]``).

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion is counted from the ``clk_s`` port, through the hierarchy. The
limits are 600 ps for clk_s and 710 ps for clk_car and clk_q, and the budget
gives each segment of the tree its share:

.. list-table::
   :header-rows: 1
   :widths: 58 20 22

   * - Segment
     - Budget
     - Latest arrival
   * - Port buffer, scan mux and clock gate (LVT)
     - 150 ps
     - 150 ps
   * - Top trees, gate output to the lanes' ``clk_car`` pins
     - 250 ps
     - 400 ps
   * - Lane tree, ``clk_car`` pin to registers
     - 200 ps
     - 600 ps
   * - clk_s domain, and the top's clk_car and clk_q registers, at the
       deepest
     - 
     - 550 to 600 ps

The 550 to 600 ps window is the ceiling of the budget and not a target. A
clk_s register that launches into a lane may arrive at 600 ps at most and
must be within 100 ps of the lane register that captures it, so the lanes'
registers must see clk_car by 700 ps. With lane registers at 600 ps and the
lane's 80 ps of skew (560 to 640 ps), launch registers at 550 to 600 ps
leave a worst crossing skew of 640 - 550 = 90 ps.

The flow builds lower than that. After the tree is built, the three gated
domains are brought up to the latest of their estimated means by delay
buffers ahead of the earlier gates, and the lanes hang on a trunk of their
own that is delayed until their registers are within 15 ps of the top's
clk_car registers, all in the tree's estimate. The flow warns if the gated
registers pass 600 ps. The whole clk_s domain is balanced with the top's
clk_car and clk_q registers in this way, since delaying only the registers
that launch into the lanes would open about 300 ps of skew inside
``ins_dft4`` and cost hundreds of hold buffers. Release 1.2's trees came out
at 403.1 to 423.2 ps for the clk_s registers, 375.9 to 441.9 ps for the
top's clk_car registers, 395.5 to 428.5 ps for its clk_q registers and 375.7
to 399.3 ps for the lanes' registers (flat top-19 at SS). The 1,200 MHz
grade is built to the same target.

The specification limits the skew to 80 ps within each clock domain of a
lane and to 100 ps at every crossing. The crossing limit holds for every
register pair of the two clocks, SRAM clock pins included, in both
directions and wherever the registers sit:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Register pairs
     - Skew limit
     - Worst pair, top-19 at SS
   * - Within each clock domain of a lane
     - 80 ps
     - 10.4 ps
   * - clk_s and clk_car, both directions
     - 100 ps
     - 38.8 ps (``ins_dft4`` into ``u_lane2``), 40.9 ps (``u_lane1`` into
       ``ins_pfb``)
   * - clk_car and clk_q, both directions
     - 100 ps
     - 48.9 ps (queue writer into the arbiter), 69.8 ps (arbiter read
       pointer into the write enable of ``u_sram3``)
   * - clk_s and clk_q, both directions
     - 100 ps
     - no pair
   * - Same clock across the lane boundary (``cfg_``, ``ted_``, ``rate_``,
       ``sym_``)
     - 100 ps
     - 61.6 ps (``ins_bond`` into ``u_lane1``)

The plan has no path between clk_s and clk_q, and the insertion and skew
script reports that class if one appears. The sign-off figures for
insertion and skew count the registers of one level only, so the script
measures every class above on the routed layout through the hierarchy, at
the slow and fast corners.

The tree of each gate is aligned in the tree's estimate, with placement
parasitics and the clock wire on M5. The clk_q registers have come out
later against the clk_car registers in the routed layout than in that
estimate: 24.9 ps later in top-13 (+15.7 ps estimated, +40.6 ps routed at
SS), and 39.7 ps apart routed in top-11. The queues' crossings then reached
93 to 98 ps. The alignment now counts the clk_q registers 25 ps later than
estimated when it brings them up to the target, so that the routed domains
come out close to one another. The target itself is the latest estimate of
the three: counted in the target too (run top-14), the offset made clk_s and
clk_car a buffer later, and the clk_s port and gate enable paths lost 37 ps
of setup on the global routes.

Hold repair at the top
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 carried 2,895 hold buffers at the top. The hold buffer script
(``scripts/hold_buffers.sh``) counts them by the endpoint they protect, the
repair session that placed them and the slack that endpoint had before the
repair. On top-11 it gives 1,573 at the SRAM pins, 444 on shift links and
872 on register data, almost all placed at FF. Two causes account for most
of them, and we removed both at the cause.

The SRAM clock pins were tapped at the level of their nearest leaf buffer.
The SRAMs hold their inputs 50 ps after the clock, so 1,352 of those buffers
mended endpoints that missed hold before any margin was applied. The inputs
had 486 ps of setup slack at SS, so each SRAM clock pin is now tapped from the
lowest net of its tree that is at least 80 ps (at the slow corner) ahead of
the nearest leaf buffer, at most two buffers below its gate. The read data
leave the SRAM 196 ps after the clock at FF, which keeps their own hold.

The taps are bounded by the queues' crossings. In top-13 the write clock of
``u_sram2`` was tapped 70 ps ahead of its leaf while the clk_q read pointers
that reach its write enable sit about 40 ps later than the clk_car registers
in the routed layout, and the crossing skew came out at 132.6 ps at SS
against the 100 ps limit. The same pair was 108.6 ps apart in the tree's
estimate and 124.7 ps on the global routes. So once the domains are aligned,
each SRAM clock pin is kept within 65 ps of every register of the other
clock that it has a path with, in the tree's estimate: the 100 ps limit less
the 24 ps that pair moved and about 10 ps for the clock buffers that the ECO
makes faster. A tap outside the bound moves down its tree a net at a time.

The chains were stitched after global placement by stripe, before the tree
existed. 1,874 of the 4,819 shift links then joined flops on different leaf
buffers of one root, with up to 78 ps of skew between them, and 394 of those
links took 526 buffers. No link inside one leaf took any buffer (its skew is
within 2.6 ps). After the tree is built, each chain keeps its flops, its
first flop and its last flop (a flop with reset, for the four-state run),
and the rest are ordered leaf by leaf, each leaf and each flop in it the
nearest to the one before. That leaves 408 links between leaves.

The functional mode also times SI. The kit's scan flop has a next state of
``!D`` whenever SE is 0, whatever SI holds, so with ``scan_en`` held at 0 an
SI hold check guards no behaviour. The library still carries an SI hold arc
with no condition beside the arcs conditioned on SE, so sign-off times these
checks in the functional mode. Once the chains follow the tree they need
almost no buffers, so we time them as before and add no exception.

The repair margins were single values (10 ps on SI, 20 ps elsewhere and
40 ps at the SRAM pins after the tree, 10 ps after global routing). Each
class now gets the ECO's margin of 4 ps plus the hold it lost at the 95th
percentile between the session's estimate and the routed, extracted layout
of top-11 at FF, in the script's measurement (endpoints with less than 60 ps
estimated, the worst of func and shift):

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - Class
     - Lost, tree to routed
     - Lost, global route to routed
     - Margin after the tree
     - Margin after global routing
   * - Scan input
     - 2.9 ps
     - 2.8 ps
     - 7 ps
     - 7 ps
   * - Register data
     - 4.6 ps
     - 4.8 ps
     - 9 ps
     - 9 ps
   * - Register data on pclk
     - (with register data)
     - 11.0 ps func (top-13), 40.3 ps shift (top-12)
     - 9 ps
     - 15 ps func, 45 ps shift
   * - Register data reached from a lane's outputs
     - (with register data)
     - 7.3 ps, and 4.3 ps between the lane's view and flat timing (top-15)
     - 15 ps
     - 16 ps
   * - SRAM pin
     - 9.5 ps
     - 7.2 ps
     - 14 ps
     - 12 ps
   * - Lane pin
     - 0.4 ps
     - 1.5 ps
     - 5 ps
     - 6 ps
   * - Output port
     - 0.2 ps
     - 5.3 ps
     - 5 ps
     - 10 ps

The pclk registers were counted with the other register data until top-12,
whose routed pclk tree came out much slower than its global routes: their
data pins lost 40.3 ps at the 95th percentile in shift at FF, against 2.9 to
8.6 ps for the registers of the three gates, and the ECO could not mend six
of them. They now form a class of their own. The clk_car and clk_q branch
nets are split as pclk's are, since behind the longest clk_q branch the
``u_apb`` shadow registers had lost up to 56 ps in top-11. The ECO's margin rose from 2 ps
to 4 ps so that the routed layout keeps at least release 1.0's worst hold at
FF (+3.2 ps func, +1.9 ps shift). Paths that leave a lane keep 10 ps.

The pclk class's 45 ps came from shift mode, where scan_clk reaches the pclk
registers through their own tree and the neighbours on their chains through
the others. In top-13 it was also applied in the functional mode, where the
same endpoints lost 11.0 ps at the 95th percentile, and it cost 132 buffers
there; each mode now has its own list. The flow times a lane by its Liberty
view, which read the paths leaving a lane up to 6 ps better than the flat
timing of the lanes' netlists. In top-13 one such path, from ``u_lane1``
into ``u_bond.te1[10]``, was left at +4 ps by the ECO with no cell to swap
and read -1.1 ps flat at FF. The register data that a lane's outputs reach
are therefore a class of their own, repaired after the tree to the register
data margin plus the ECO's 6 ps for the view. On the global routes it
takes the ECO's 4 ps, the 7.3 ps that ``u_bond.te1[13]`` lost from there to
the routed layout and the 4.3 ps by which the view read ``u_bond.te1[1]``
better than flat timing (top-15, where the class was empty because the
database escapes the brackets of a register's name), 16 ps in all. A pclk
register that a lane's output reaches stays in the pclk class, whose 45 ps
in shift are the larger margin: in top-16 the lane-output class took
``u_apb.u_status_sync.meta[1]`` from it and the routed layout missed shift
hold there by 0.8 ps in sign-off.

Each branch net that drives leaf buffers is cut in two where the halves'
star wire from their buffers is shortest. Cut along its longer side alone,
a pclk branch of top-21 left one leaf buffer 62 um from the rest of its
half, its branch wire came out 20 ps slower routed than estimated, and a
scan link into that leaf lost 32 ps of hold from the global routes. The
routed layout's ECO may now also slow the launching register's leaf buffer
and the one above it when a miss has no data cell left. The tree builder
can also put one register far from its cluster: in release-1.3-01 a clk_car
register hung 60.8 um from its leaf buffer, whose net then read 67.3 ps of
clock slew at TT against 60 ps. A register more than 45 um from its leaf
buffer, farther than any other seen (38.6 um in release-1.3-01, 31.6 um in
top-21), moves to the nearest leaf buffer below the same root.

The post-route step repairs slew on the global routes before the hold
sessions. In top-15 it left a port buffer's net of 17 loads at 0.369 ns on
a load pin at SS (limit 0.32 ns), and a second pass on the same routes
mended it with one buffer; the hold sessions at the slow corner now repair
slew once more after their hold repair.

Two slew misses came from nets that the repair on the global routes could
not see or size. In top-16 the placer had left the input buffer of
``scan_in[7]`` 129 um from its pin: a port's buffer costs the same wire
anywhere between the pin and its one load, so the constraints' outside
driver drove the whole wire, and no repair sizes a port's own net
(0.199 ns on the global routes, 0.321 ns routed against 0.32 ns). Before
the tree, every port buffer more than 10 um from its pin is now put at the
pin (65 in top-17, from 11 to 143 um away, ``scan_in``, ``scan_out``,
``paddr``, ``pwdata`` and resets among them), so that the long wire is
inside the block. The routed nets still read slower than the global routes
that the repair saw: in top-17 four pins with a limit read 320.7 to 326.0 ps
at SS (three nets of 48 to 61 um across the lanes' rows and the new
``scan_in[6]`` buffer's net), where the repair on the global routes had kept
every net under 256 ps. The routed layout's last slew misses are therefore
mended by an ECO session at SS ahead of the hold sessions
(``flow/top/eco_slew.tcl``): the driver of each net whose worst load reads
above 288 ps (10% under the kit's 320 ps) is swapped to a faster threshold
voltage of the same footprint, which moves no route, and the hold sessions
leave those drivers as they are. Nets into a lane's pins are counted too,
though the lane's timing view carries no slew limit and sign-off judges
none there. On top-17's routed database the session swapped 17 drivers (20 steps) and
left 8 nets above 288 ps with no faster driver: one at 313.6 ps on a cell
pin, and seven into lane pins, up to 369.0 ps at ``u_lane1/scan_in[2]``
(the ``scan_in[6]`` buffer, now at its pin 133 um away) and 363.5 ps at
``u_lane3/ch_valid``. A lane's flat netlist in the project's flat timing
carries the slew into the lane; the lane pins' slew is listed as a weakness.

Lane input path
~~~~~~~~~~~~~~~

The DFT output register runs on clk_s. Its load enable is decoded from the
counter, so the register changes only on edges that are also clk_car edges.
The timer still launches it on every clk_s edge, so the path into the lanes
is timed at one clk_s period with no exception. A two-cycle exception would
be false, because ``rst_s_n`` can clear the register on an edge that is not a
clk_car edge, and ``ch_`` then changes 909 ps before capture.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - One clk_s period, lane input path
     - 1,100 MHz (ps)
     - 1,200 MHz (ps)
   * - Period
     - 909
     - 833
   * - Setup uncertainty of clk_car, the capturing clock
     - -55
     - -50
   * - Clock to output of the DFT register (SS)
     - about -65
     - about -65
   * - Setup of the lane's capture register
     - about -25
     - about -25
   * - Clock skew, capturing register ahead of the launching one
     - about -40
     - about -40
   * - 5% derate on the clock paths that launch and capture do not share
     - about -25
     - about -25
   * - Left for the wire and its repeaters, before their own derate
     - about 700
     - about 630

The timer charges a setup check with the uncertainty of its capturing clock,
so this path takes clk_car's 55 ps and not clk_s's 27 ps. The skew and the
derate are those of release 1.2's trees, and the grade is built to the same
target (section "Insertion and skew"). On the worst ``ch_`` path of the
flat top (``u_dft4.ch_valid`` into ``u_lane3``, run grade-01) the launching
register sees clk_s at 405.6 ps (late) and the capturing register sees
clk_car at 366.2 ps (early), both before derate, and the two clock paths
share their first 137.4 ps up to the clock root's second buffer. The 5%
derate costs 25.2 ps net of the shared part. The worst pair of the class is
38.8 ps apart in top-19's insertion and skew report. A tree built to the
ceiling of the budget, with launch registers at 600 ps and lane registers up
to 640 ps, would cost up to 90 ps of skew and about 48 ps of derate and
leave about 625 and 555 ps for the wire.

Only the period and the uncertainty change with the grade. The cell delays,
the skew and the derate are in ps, so the wire loses 76 - 5 = 71 ps at
1,200 MHz. How the period is shared between the top and the lane is given
in section "Speed grades".

The farthest ``ch_`` pins lie about 150 um from ``ins_dft4`` at the column's
mid-height. For hold, the capture register may see its edge up to 100 ps
after the launch, so the short paths to the two middle lanes may need hold
buffers near the lane pins.

Lane pin limits
~~~~~~~~~~~~~~~

The top times a lane by its Liberty view, which ``write_timing_model`` writes
without a ``max_transition`` on the inputs or a ``max_capacitance`` on the
outputs. Without them the top judges a net into a lane by no limit, although
inside the lane the same net ends on cell pins that the kit holds to 320 ps.
Each view session therefore adds both limits after writing its view
(``flow/lib/view_limits.tcl``, which hands a table to
``scripts/lib_pin_limits.py`` to edit the file). The figures come from the
cells behind each pin and from the session's own parasitics at that corner,
so they follow the lane's layout.

For an input, we put a step on the pin and read the slew d that the lane's
own wire gives at each cell pin behind it. The timer adds d to the slew at the
pin, so a sink with the limit L stays within it while the pin stays within
L - d. The pin's limit is the least L - d over its sinks, rounded down to
0.01 ps. This is tighter than the root-sum-square bound sqrt(L\ :sup:`2` -
d\ :sup:`2`), so it also holds where a delay model combines the two slews
that way. The session then drives each input at its limit and stops if any
sink reads more than its own. For an output, the limit is the driving cell's
``max_capacitance`` less the lane's own wire and pin load on the net, measured
without the constraints' 4 fF of outside load, so the top may add the rest.
For example, ``scan_in[2]`` ends on a hold buffer at the pin whose wire gives
0.37 ps at SS, so the pin's limit is 319.63 ps. The BUFx2 that drives
``sym_q[1]`` allows 92.16 fF and the lane's wire takes 4.37 fF, so the top
may add 87.79 fF.

Every lane input ends on one input or hold buffer at its pin and every
output leaves from an output buffer, so the limits lie within 5 ps and 5 fF
of the kit's figures. The table gives them for the routed lane of release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - ``max_transition`` (121 inputs)
     - ``max_capacitance`` (80 outputs)
     - Tightest pins
   * - SS
     - 315.39 to 319.91 ps
     - 87.79 to 92.07 fF
     - ``cfg_rate[31]``, ``sym_q[1]``
   * - FF
     - 315.27 to 319.90 ps
     - 87.79 to 92.07 fF
     - ``cfg_rate[31]``, ``sym_q[1]``
   * - TT
     - 315.34 to 319.91 ps
     - 87.79 to 92.07 fF
     - ``cfg_rate[31]``, ``sym_q[1]``

The three corners read the same extracted wire, so they differ only by the
cells' pin capacitances.

``clk_car`` keeps no limit, because its slew belongs to the top's clock tree.
The session lists its figure all the same (303.86 ps at SS, since the lane's
wire to its root buffer gives 16.1 ps). The supply pins get no limit.

With the new SS view, the released top (top-18) fails the slew check at two
lane pins and passes the load check at every lane output (OpenSTA on the
routed top with its extracted parasitics). Six other nets into lane pins read
291.8 to 312.8 ps. They are above the slew ECO's 288 ps target, which is a
repair margin, but within their limits.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lane pin, top-18 at SS
     - Limit (ps)
     - Slew (ps)
     - Slack (ps)
   * - ``u_lane1/scan_in[2]``
     - 319.6
     - 369.0
     - -49.4
   * - ``u_lane3/ch_valid``
     - 319.9
     - 333.3
     - -13.4

Crossings with pclk
~~~~~~~~~~~~~~~~~~~

pclk is asynchronous to the other clocks. Every single-bit crossing to or
from it goes through the synchronizer wrapper ``ins_sync``. The configuration
words cross as a qualified bus and are held stable behind the commit request
(section "Resets and configuration"). Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` at one period of the faster clock of
the pair (1,818 ps with clk_car and 3,636 ps with clk_q at 1,100 MHz, 1,666
and 3,332 ps at 1,200 MHz) together with
``set_false_path -hold``. Clock groups and full false paths are never used,
since they remove the bound. The request rises at least one pclk cycle after
the last word is written and acts only after two clk_q synchronizer stages,
so words that settle within one clk_q period are stable long before they
load. The asynchronous reset inputs are bounded the same way into their
synchronizers, at one period of the synchronizer's clock.

Resets and configuration
------------------------

What each reset does alone, its minimum length and the commit rules are
specified in the interface document (sections "Resets" and "Commit"). The
reasons for them are these.

Functional registers reset synchronously, because ASAP7's scan flip-flops
have no asynchronous reset. Only the reset synchronizer wrapper uses the
kit's asynchronous flip-flops. The divider reset ``rst_div_n`` is already
synchronous to clk_s and is timed as a clk_s input. Its release sets the
phase of clk_car and clk_q, and because the counter only drives gate enables,
a release cannot put a runt pulse on a divided clock.

Each queue has a single reset, asserted while either ``rst_car_n`` or
``rst_q_n`` is and registered on clk_q. Every clk_q edge is a clk_car edge,
so both sides clear on the same edge. Clearing one side alone leaves pointers
that disagree. With write pointer 70 and read pointer 60, ``rst_q_n`` alone
would send 60 entries again, and ``rst_car_n`` alone would show an occupancy
of 196. The write pointer therefore has no reset of its own: ``rst_car_n``
reaches it only through the queue reset, although the write side's count and
pairing clear with ``rst_car_n`` directly.

The sequence counts and the pair phase run on through ``rst_q_n`` alone, and
only pointers and stored entries clear. Restarting the counts there would
move the entry boundaries of one member by a symbol against the hold-backs
that software has measured, and the group would run one symbol out with no
error. After the stream reset, release rule 5 of the interface document lines
the group up again at the highest first position.

The configuration crosses from pclk with a four-phase request and
acknowledge, and the shadows load only on the request's rise. A toggle would
load on any change, and a reset of either side returns it to 0. ``presetn``
alone would then commit cleared words, and ``rst_car_n`` alone could swallow
a commit. ``presetn`` clears the request two pclk cycles before the words, so
a rise never carries cleared words while the divided clocks run. When
``rst_div_n`` stops them, the clk_q side's synchronizer keeps whatever it
sampled before the stop, and ``presetn`` may clear the request and the words
meanwhile. The first clk_q edge after the divider restarts therefore empties
the synchronizer and loads nothing. A clk_s register marks that edge, since
clk_s runs through the stop. The acknowledge keeps its value and the load
stays closed until the synchronizer's third stage holds a sample of the
request taken after that edge, three clk_q edges later. A commit loaded
before the stop is then not loaded again, and one not yet loaded is loaded
from a fresh sample of the request. The shadows are cleared by ``rst_car_n``
only, so ``presetn`` alone leaves traffic running.

A membership change restarts every member of the group on one clk_q edge
(queue, pairing and count). Counts otherwise restart only at reset, and a
lane joining a running group could never line up with it. A group that forms
is seeded from the ``ted_int`` of its lowest-numbered member, so its rate
does not step. All resets are asserted across every change of ``test_mode``,
since the clock roots switch between clk_s and scan_clk and may glitch.

Queue sizing
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - 1,100 MHz, carriers up to 250 Mbaud
     - 1,200 MHz, carriers up to 272.7 Mbaud
   * - Skew between bonded carriers, at the top rate
     - 0.9 us = 225 symbols = 112.5 entries
     - 0.825 us = 225 symbols = 112.5 entries
   * - Queue depth
     - 128 entries (256 symbols)
     - 128 entries (256 symbols)
   * - Entries left at full skew
     - 128 - 113 = 15
     - 128 - 113 = 15
   * - Stream capacity, 4 symbols per clk_q cycle
     - 1,100 Msym/s
     - 1,200 Msym/s
   * - Worst-case demand, four carriers at the top rate
     - 1,000 Msym/s
     - 1,090.9 Msym/s
   * - One lane's production per clk_q cycle
     - 250/275 = 0.909 symbols = 0.4545 entries
     - 272.7/300 = 0.909 symbols = 0.4545 entries
   * - Longest stall without loss, at full skew
     - 28 clk_q cycles (101.8 ns)
     - 28 clk_q cycles (93.3 ns)
   * - Pre-fill for the throughput figure
     - about 12 releasable entries per queue
     - about 12 releasable entries per queue

The arithmetic below is that of the 1,100 MHz grade. Every step is counted
in entries and clk_q cycles, so it holds unchanged at the 1,200 MHz grade's
top rate (section "Speed grades").

The 15 spare entries cover the write pipeline, arbitration and stalls of the
stream. At full skew the earliest member holds 113 to 114 entries, which are
the 112.5 entries of skew and up to one entry waiting for release. The 14
free entries fill in 14 / 0.4545 = 30.8 clk_q cycles. The interface document
states 28 cycles, which keeps 30.8 - 28 = 2.8 cycles, or 14 - 28 x 0.4545 =
1.27 entries, for the release and read pipeline between a write and the read
that frees its place. The ``stall`` run checks that 28 cycles at full skew
drop nothing. A stall of 40 cycles writes 18.2 entries and drops about five
positions, aligned across the group.

The throughput figure counts the symbols delivered in 256 clk_q cycles. At 4
symbols per cycle the stream takes 0.5 entries per lane per cycle, while
each lane adds only 0.4545, so over the window each queue must give 256 x
(0.5 - 0.4545) = 11.6 entries more than it receives. Every queue therefore
needs about 12 releasable entries when counting starts, which a stall of 26
to 28 clk_q cycles from steady state stores (28 cycles store 12.7 entries).
The earliest member then holds about 126 of its 128 entries. The window is
narrow. Below 26 cycles the figure falls under 4.0, and above 28 the
earliest member drops.

A one-entry beat that is presented or waiting as the stall begins is held
through the stall. It leaves before the window, which begins two clk_q
cycles after ``m_axis_tready`` rises (the beats of the 3rd to the 258th
clk_q edge at which it is high), so the figure is 4.0 in that case too.
The 256 cycles counted from the rise itself carry 1,022 symbols (3.99 per
cycle).

Loop latencies
--------------

Both latencies are counted in clk_car cycles from the interpolant register
to the mu register that first reflects it. The steps are in section
"Signal processing".

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Loop
     - Specified
     - Limit
     - Spare
   * - Lane's own loop
     - 6
     - 8
     - 2 cycles
   * - Through the group estimate
     - 11
     - 12
     - 1 cycle

The lane's own loop was planned at 8 (detector 2, loop filter 2, NCO and mu
3, one spare) and the specified pipeline gives 6. The round trip through
``ins_bond`` was planned with one spare and keeps it. A register added in
either path, for example on the ``ted_`` or ``rate_`` wires across the
column, must come out of the spare. At 250 Mbaud a symbol lasts 2.2 clk_car
cycles, so the loops act about 2.7 and 5 symbols late. Unit-level tests
measure both figures.

Floorplan
---------

Lane partition
~~~~~~~~~~~~~~

The lane is hardened once and placed four times in R0, in one column. Its
outline is 1.6:1, wider than tall, at 54% utilization of the routed layout,
on M1 to M6. ASAP7 bars the smallest drive strengths, and a pipelined lane is
15 to 20% scan flip-flops at 0.36 um\ :sup:`2` each, so we plan 0.18 x 0.36 +
0.82 x 0.10 = about 0.15 um\ :sup:`2` a cell after scan, tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Lane outline
     - First estimate
     - Frozen (lane-05, kept by lane-08)
   * - Cells
     - 21,000
     - 17,153 placed (lane-08)
   * - Cell area
     - 3,150 um\ :sup:`2` at 0.15 um\ :sup:`2` each
     - 2,133.0 um\ :sup:`2` at 0.124 um\ :sup:`2` each (lane-08)
   * - Core area
     - 5,830 um\ :sup:`2` at 54%
     - 78.624 x 48.330 um, 3,799.9 um\ :sup:`2` at 56.1% (lane-08)
   * - Die at 1.6:1
     - about 97 x 60 um
     - 80.784 x 50.490 um, 4,078.8 um\ :sup:`2`

The first estimate sized the floorplan until the first placement. The
outline was then set from the synthesized area (2,086.5 um\ :sup:`2`, sized
at 55% with no growth) and rows were taken off until the die held a multiple
of three M6 tracks (lane-05). Every lane since keeps that outline, the
1,200 MHz grade's included. The specification's goal, a die of at most
4,215 um\ :sup:`2`, comes from the routed lane at RTL freeze (2,125.0
um\ :sup:`2` of cells at 54% in a 1.6:1 core, with the die's margin).

A horizontal band over the middle third of the lane's height (16.800 um,
from 16.832 to 33.632 um in the lane) is kept free of M6 for the chip's
converter buses. At the 64 nm M6 pitch that is 263 of the lane's 789
horizontal M6 tracks, exactly a third (about 20 um, 312 of 937 tracks, on
the first estimate). M6 carries about a quarter of the horizontal routing
capacity (M2, M4 and M6 at 36, 48 and 64 nm pitch), and that quarter is lost
under the band. The multipliers and the mu fan-out are therefore placed
mainly in the north and south thirds. The Farrow sits in the west half near
the ``ch_`` pins, the loop (detector, filter and NCO) stays compact, and the
symbol path ends at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Lane pins
     - Edge
     - Faces
   * - ``ch_``, ``clk_car``, ``rst_n``
     - west
     - ``ins_dft4`` and ``ins_clkgen``
   * - ``sym_``, ``ted_``, ``rate_``
     - east
     - the east logic column
   * - ``cfg_``, ``sts_``
     - north
     - the channel above the lane
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - the channel below the lane

Top level
~~~~~~~~~

The top was about 190 x 300 um at first estimate and is 158.976 x
257.850 um around the frozen lane (top-19), on M1 to M7, with M8 and M9 for
power. From west to east it holds:

- a west strip with ``ins_pfb`` and ``ins_dft4`` placed compactly at the
  column's mid-height next to the sample pins, and ``ins_clkgen`` beside
  them, so that the clock trunks to the four lanes are of equal length,
- the lane column, with channels of 10 to 10.6 um between lanes (12 um at
  most), since the lanes sit on a 0.576 um grid,
- an east logic column with ``ins_queue_wr``, ``ins_bond`` (at mid-height,
  near all four ``ted_`` and ``rate_`` pins) and ``ins_arbiter``,
- the four SRAMs flush with the east core edge in R0, one beside each lane,
  with their pins (M4, on the west long edge) facing the logic column, and
  the queue stream pins in the gaps between them.

``ins_apb`` sits in a north strip under the APB pins, and the configuration
reaches the lanes' north edges through the channels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top outline (um)
     - First estimate
     - Release 1.2 (top-19)
   * - Lane column
     - 4 x 60 + 3 x 10 = 270
     - 4 x 50.490 + 3 x 10.566 = 233.7
   * - South and north strips, core margins
     - about 30
     - 13.2 + 10.9 = 24.2
   * - Height
     - about 300
     - 257.850
   * - West strip + lane + east logic column + SRAM
     - about 40 + 97 + 35 + 8.4
     - 41.7 + 80.8 + 23.9 + 8.4
   * - Width, with core margins
     - about 190
     - 158.976

The release 1.2 figures are those of top-19's floorplan as run
release-1.2 rebuilt it. The floorplan sizes the two logic strips from the
top's cell area, and the lanes' pitch rounds up to the grid, so each
channel is 10.566 um.

The top's own 18,000 cells need about 5,000 um\ :sup:`2` at 54%, about a
quarter of the two logic strips. The strips are as wide as they are for the
buses, not for the cells. The 100 ``ch_`` bits fan out west of the column,
and the symbol, detector, rate and queue buses run east of it.

The four lanes' M6 bands continue as full-width M6 blockages from the west
die edge to the east die edge, over the SRAMs too, so that the chip's buses
can cross the block. The top has no M6 wire, strap or pin in them, and the
integration notes give their coordinates. Every macro, pin group and
keep-out is placed by a script that finds objects by query.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 26 40 20

   * - Level
     - Rails
     - Straps
     - Supply pins
   * - Lane
     - M1 and M2, in every row
     - M5 vertical, M6 horizontal outside the reserved band
     - VDD, VSS on M6
   * - Top
     - M1 and M2, in its own rows
     - M5 and M6 over its logic (no M6 in the corridors), M8 and M9 mesh
       over the whole die
     - VDD, VSS on M9

The top's mesh joins the lanes' M6 pins and the SRAMs' M4 supply stripes
through macro grids. Over an SRAM the grid uses M5 straps, which climb to
M8 outside the corridor. Power enters from the chip's bumps, modelled as
source points across each bump's pad on the M9 straps.

The static drops of the two levels add, so the 3% limit per rail is shared
out:

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 50

   * - Level
     - Drop limit, 1,100 MHz
     - Drop limit, 1,200 MHz
     - Reason
   * - Lane
     - 0.6%
     - 0.7%
     - Short straps (80.8 x 50.5 um), fed from its M6 pins above and
       below the band
   * - Top
     - 2.4%
     - 2.3%
     - Carries the whole block's current from the bumps to the lane pins
       and top cells, with the SRAMs at about 10.7 W/mm\ :sup:`2` locally
       (11.7 at 1,200 MHz)
   * - Sum
     - 3%
     - 3%
     - 

The plan first gave the lane 0.75% and the top 2.25%. The split moved to
0.6% and 2.4% at RTL freeze, once the routed lane had measured 0.40 to
0.47% (lane-04, lane-05). Section "Speed grades" gives the grade that
binds each level.

Each SRAM is counted at 3 mW over its 8.36 x 33.6 um (281 um\ :sup:`2`),
which gives the 10.7 W/mm\ :sup:`2`. At 1,200 MHz it is counted at 3.3 mW
(11.7 W/mm\ :sup:`2`). The SRAMs' Liberty has a typical view
only, so every power and timing figure that rests on it is an estimate.

SLVT cells are at most 28% of each level's cells. Flip-flops and clock
buffers are LVT, and SLVT is used only on paths that need it. The project's
own script counts the share on each level's routed netlist.

Speed grades
------------

The block has two speed grades, named by the frequency of clk_s. The
1,100 MHz grade is the one that the sections above describe. The 1,200 MHz
grade takes its samples at a quarter of a 4.8 GS/s converter's rate, so
clk_s runs at 1.2 GHz, clk_car at 600 MHz and clk_q at 300 MHz, while pclk
and scan_clk stay at 100 MHz. The periods and uncertainties of both grades
are in the table of section "Clocking".

One layout of each level serves both grades. It is built with the 1,200 MHz
constraints (synthesis at 833 ps for the top and 1,666 ps for the lane) and
signed off once against each grade's limits, with the configurations
``ins_lane`` and ``ins_top`` at 1,100 MHz and ``ins_lane_1200`` and
``ins_top_1200`` at 1,200 MHz. The outline, the pins and the pin order are
release 1.2's. The RTL and its cycle behaviour are frozen, so every figure
that is counted in cycles holds at both grades: the loops' 8 and 12 clk_car
cycles, the reset lengths, the commit timing, the 28-cycle stall and the 4
symbols per clk_q cycle. Only times and rates change.

Every setup window at 1,200 MHz is shorter than at 1,100 MHz by more than
its uncertainty falls (833 - 25 = 808 ps against 909 - 27 = 882 ps on
clk_s), and every hold check is made at the same edge, at 0 ps with 8 ps of
uncertainty, at both grades. A layout that meets setup at 1,200 MHz
therefore meets it at 1,100 MHz, and its hold figures are the same at both.
The shift mode runs at 100 MHz at both grades and its constraints do not
change.

Port budgets
~~~~~~~~~~~~

The top's own ports keep the budgets of the 1,100 MHz grade at 1,200 MHz,
because they belong to the neighbours (the converter interface, the
demapper and the APB master), whose timing does not shrink with our clock.
The top's own share of each such path is what the shorter period leaves.
The lane's ports are shared between the top and the lane:

.. list-table::
   :header-rows: 1
   :widths: 28 30 21 21

   * - Ports
     - Rule
     - 1,100 MHz (ps)
     - 1,200 MHz (ps)
   * - Lane ``ch_i``, ``ch_q``, ``ch_valid`` in, max
     - One clk_s period plus the top's share, which is the clk_s period
       less clk_car's uncertainty and the lane's 170 ps
     - 909 + (909 - 55 - 170) = 909 + 684 = 1,593
     - 833 + (833 - 50 - 170) = 833 + 613 = 1,446
   * - Lane ``rst_n``, ``cfg_``, ``rate_``, ``scan_in`` in, max
     - Fixed at 480 for the top
     - 480, the lane keeps 1,818 - 55 - 480 = 1,283
     - 480, the lane keeps 1,666 - 50 - 480 = 1,136
   * - Lane ``sym_``, ``ted_``, ``sts_``, ``scan_out`` out, max
     - 55% of the clk_car period for the top
     - 0.55 x 1,818 = 1,000, the lane keeps 1,818 - 55 - 1,000 = 763
     - 0.55 x 1,666 = 916, the lane keeps 1,666 - 50 - 916 = 700
   * - Top ``scan_in`` in, functional mode, max
     - Half of the clk_car period, on clk_car
     - 909, the path keeps 1,818 - 55 - 909 = 854
     - 833, the path keeps 1,666 - 50 - 833 = 783
   * - Top ``scan_out``, functional mode
     - ``set_max_delay`` of one clk_s period from its register
     - 909
     - 833
   * - ``rst_s_n``, ``rst_car_n``, ``rst_q_n``, ``presetn`` into their
       synchronizers
     - ``set_max_delay`` of one period of the domain
     - 909, 1,818, 3,636, 10,000
     - 833, 1,666, 3,332, 10,000
   * - ``smp_``, ``rst_div_n`` in, max
     - Fixed at 410, the top keeps the rest of a clk_s period
     - 410, the top keeps 909 - 27 - 410 = 472
     - 410, the top keeps 833 - 25 - 410 = 398
   * - ``m_axis_`` in and out, max
     - Fixed at 1,820, the top keeps the rest of a clk_q period
     - 1,820, the top keeps 3,636 - 110 - 1,820 = 1,706
     - 1,820, the top keeps 3,332 - 100 - 1,820 = 1,412
   * - APB in and out, max
     - Fixed at 4,000, the top keeps the rest of a pclk period
     - 4,000, the top keeps 10,000 - 300 - 4,000 = 5,700
     - 4,000, the top keeps 5,700
   * - Every port in shift mode
     - Half of the scan_clk period
     - 5,000
     - 5,000

The minimum delays are 0 on every port at both grades. The lane's
``scan_en`` in shift keeps its budget of 5 ps to 6,732 ps after the mean
scan_clk arrival at both grades, because the shift mode does not change.
That budget was measured on release 1.1's top tree (section "Clocking") and
is renewed once the grade's first routed top is measured the same way.

The lane inputs driven by the top's clk_car and clk_q registers keep a
fixed 480 ps for the top at both grades. The top's part of these paths is
its clock to output and the wire through the channels, which are physical
and do not shrink with the period, while the lane's logic behind the pins
needs the time. Release 1.2 gave the top 33% of the clk_car period, 600 ps.
The same share at 1,200 MHz (550 ps) would leave the lane 1,066 ps, 33.9 ps
less than its worst ``cfg_`` path takes. The fixed budget also changes the
1,100 MHz grade, from 600 to 480 ps, so the lane keeps 120 ps more there
than in release 1.2. The 1,200 MHz figure is the tighter of the two, and
the lane is built against it.

Release 1.2's worst ``cfg_`` path in the flat top runs from the clk_q
shadow register ``u_apb.ki_shadow[12]`` into ``u_lane3/cfg_ki``. At SS the
register sees its clock at 423 ps and its output changes at 489 ps, the lane
pin is reached at about 600 to 620 ps, and the capturing register sees
clk_car at 349 ps. The whole path reads +401.3 ps at 1,100 MHz and
+254.3 ps at 1,200 MHz (run grade-01). With 1,099.9 ps in the lane, the
top's part took 1,763 - 1,099.9 - 401.3 = about 260 ps of its 480.

The table gives the worst slacks of release 1.2's routed lane alone
(lane-08, SS, extracted parasitics, functional constraints at 1,100 MHz with
release 1.2's budgets), each moved by the change of the lane's share:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Lane path, lane-08 at SS
     - Slack, release 1.2 budgets (ps)
     - Lane's share, 1,100 / 1,200 MHz (ps)
     - Same delays, 1,100 MHz (ps)
     - Same delays, 1,200 MHz (ps)
   * - From ``ch_``
     - +4.8
     - 170 / 170
     - +20.8
     - +20.8
   * - From ``cfg_``
     - +63.1
     - 1,283 / 1,136
     - +183.1
     - +36.1
   * - From ``rate_``
     - +962
     - 1,283 / 1,136
     - +1,082
     - +935
   * - From ``rst_n``
     - +514
     - 1,283 / 1,136
     - +634
     - +487
   * - From ``scan_in``
     - +1,013
     - 1,283 / 1,136
     - +1,133
     - +986
   * - To ``sym_``
     - +484
     - 763 / 700
     - +484
     - +421
   * - To ``ted_``
     - +624
     - 763 / 700
     - +624
     - +561
   * - To ``sts_``
     - +584
     - 763 / 700
     - +584
     - +521
   * - To ``scan_out``
     - +578
     - 763 / 700
     - +578
     - +515
   * - Register to register
     - +492
     - 1,763 / 1,616
     - +492
     - +345

The ``cfg_`` path in the lane (``cfg_rate`` through the interval sum and its
clamp into ``W``) takes 1,163 - 63.1 = 1,099.9 ps. At 1,200 MHz it keeps
+36.1 ps on release 1.2's delays, and +21.1 ps after the flow's boundary
margin of 15 ps.

The channel inputs are timed at one clk_s period (section "Lane input
path"). The lane's input path is the same layout at both grades, so the
lane keeps the same share, and the top's share is the rest of the clk_s
period after clk_car's uncertainty. Release 1.2 kept 154 ps in the lane,
of which its part took 154 - 4.8 = 149.2 ps. The whole path read +392.7 ps
flat at 1,100 MHz and +321.7 ps at 1,200 MHz (grade-01), so the top's part
took about 854 - 149.2 - 392.7 = 312 ps. The grade's first lane (lane-09)
showed that 154 ps leaves no room for the hold buffers on these inputs:
setup read +2.9 ps at SS while nine inputs missed hold by up to 1.8 ps at
FF. The lane now keeps 170 ps, and the top 684 ps at 1,100 MHz and 613 ps
at 1,200 MHz, about twice what it used in release 1.2.

Crossings
~~~~~~~~~

The generated clocks rise on every second and every fourth clk_s edge
(``-edges {1 2 5}`` and ``{1 2 9}``). A path between clk_s and clk_car is
therefore timed at one clk_s period in either direction, and a path between
clk_car and clk_q at one clk_car period, at both grades. Every hold check
of a crossing is made at 0 ps. Run grade-01 timed release 1.2's routed
layouts (top-19 with lane-08) flat at SS with each grade's constraints, so
its two columns are the same delays at the two grades:

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 12 30

   * - Paths
     - Window or bound
     - 1,100 MHz (ps)
     - 1,200 MHz (ps)
     - Worst path
   * - clk_s to clk_car
     - one clk_s period
     - +392.7
     - +321.7
     - ``u_dft4.ch_valid`` into ``u_lane3``
   * - clk_car to clk_s
     - one clk_s period
     - +548.4
     - +474.4
     - ``u_lane1`` into an ``ins_pfb`` scan input
   * - clk_car to clk_car
     - one clk_car period
     - +343.1
     - +196.1
     - ``u_bond.te1[4]`` into ``u_bond.group[1].s[15]``
   * - clk_car to clk_q
     - one clk_car period
     - +974.3
     - +832.3
     - ``rst_car_n`` synchronizer into ``u_apb.lock_shadow[14]``
   * - clk_q to clk_car
     - one clk_car period
     - +217.7
     - +70.7
     - ``u_apb.cfg_group[2]`` into ``u_bond.group[0].s[15]``
   * - clk_q to clk_q, with ``m_axis_tready`` in
     - one clk_q period
     - +1,062.4
     - +768.4
     - ``m_axis_tready`` into ``u_arbiter.skid_first[10]``
   * - ``smp_`` in
     - 410 ps outside, one clk_s period
     - +160.5
     - +86.5
     - 
   * - ``rst_div_n`` in
     - 410 ps outside, one clk_s period
     - +152.7
     - +78.7
     - into ``u_clkgen.rst_s_n_sync``
   * - ``m_axis_`` out
     - 1,820 ps outside, one clk_q period
     - +1,496.3
     - +1,202.3
     - 
   * - ``rst_s_n``, ``rst_car_n``, ``rst_q_n``, ``presetn`` into their
       synchronizers
     - ``set_max_delay``, one period of the domain
     - +898.4, +1,777.5, +3,557.1, +9,973.4
     - +822.4, +1,625.5, +3,253.1, +9,973.4
     - 
   * - pclk and clk_car, both ways
     - ``set_max_delay``, one clk_car period
     - +1,105.7 at least
     - +953.7 at least
     - ``u_apb.ctrl_word[1]`` into ``ins_bond``
   * - pclk and clk_q, both ways
     - ``set_max_delay``, one clk_q period
     - +3,126.1 at least
     - +2,822.1 at least
     - ``u_apb.ctrl_word[1]`` into ``u_apb.restart_q[3]``

Every class is positive at 1,200 MHz on release 1.2's delays. Each lost the
change of its window or bound, less any change of the capturing clock's
uncertainty: 74 ps on clk_s, 147 ps on clk_car, 294 ps on clk_q, and 76 to
304 ps on the reset bounds. The tightest are the clk_q to clk_car paths into
``ins_bond`` at +70.7 ps, the ``rst_div_n`` port at +78.7 ps, the ``smp_``
ports at +86.5 ps and the clk_car paths inside ``ins_bond`` at +196.1 ps.
The paths captured by clk_q, which lose the most, had the room for it:
+768.4 ps from ``m_axis_tready``, +1,202.3 ps to the ``m_axis_`` outputs and
+3,253.1 ps on the ``rst_q_n`` bound. The SRAMs' read side rests on their
typical view only, so the clk_q figures of paths through an SRAM are
estimates. Within the lane the ``cfg_`` and ``ch_`` inputs are tighter
still, at +36.1 and +4.8 ps against their budgets (section "Port budgets").

Capacity and queues
~~~~~~~~~~~~~~~~~~~

At 1,200 MHz the channels are 300 MHz apart and each lane gets 600 MS/s.
The filter bank is fixed relative to the sample rate, so it passes a
carrier of 250 x 1,200 / 1,100 = 272.7 Mbaud, the rate at which a roll-off
of 0.1 fills a 300 MHz channel. The stream moves 4 symbols per clk_q cycle,
4 x 300 = 1,200 Msym/s, against 4 x 272.7 = 1,090.9 Msym/s for four
carriers at the top rate, the same ratio as at 1,100 MHz.

At the top rate a lane writes 272.7 / 300 = 0.909 symbols, 0.4545 entries,
per clk_q cycle, exactly as at 250 Mbaud and 1,100 MHz, so the arithmetic
of section "Queue sizing" holds unchanged. 225 symbols of skew leave 15
spare entries, the stream may stall for 28 clk_q cycles without a loss, and
the throughput figure needs the same pre-fill of about 12 entries.

In time, the skew that the queues absorb depends on the carriers' rate. It
is 0.9 us for carriers up to 250 Mbaud at either grade and falls to 225 /
272.7 = 0.825 us at 272.7 Mbaud. 0.9 us at 272.7 Mbaud would be 245.5
symbols, more than the 240 that ``LANE_HOLDBACK`` accepts (0.88 us). A 250
Mbaud carrier at the 1,200 MHz grade writes only 0.833 symbols per clk_q
cycle, so its 14 free entries last 14 / 0.4167 = 33.6 cycles.

The bench counts the throughput figure per clk_q cycle, and its carriers
are set in samples per interpolant, so the same runs stand for 272.7 Mbaud
carriers at the grade. The loops keep their budgets in cycles (8 and 12
clk_car, specified 6 and 11), which are 13.3 and 20.0 ns at 1,200 MHz. A
272.7 Mbaud symbol lasts 2.2 clk_car cycles, as a 250 Mbaud symbol does at
1,100 MHz.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power grows with the clock, and so does the static drop of the
grid that carries it. Scaled by 1,200 / 1,100 from release 1.2, the top
with its lanes and SRAMs takes about 58.44 x 1.091 = 63.8 mW (58.44 mW in
top-19's sign-off, run release-1.2), and each lane about 4.32 x 1.091 =
4.71 mW (lane-08). These are estimates. Leakage, about 0.7 mW of the top's
total in top-18's breakdown, does not scale, and the SRAMs rest on a
typical view. Each SRAM is counted at 3.3 mW at 1,200 MHz, its 3.0 mW
scaled by 1,200 / 1,100 (3.27 mW) and rounded.

The specification splits the 3% per rail 0.7% lane and 2.3% top at
1,200 MHz (table in section "Power"). The same layout's drop at 1,200 MHz
is 1,200 / 1,100 of its drop at 1,100 MHz, for both levels alike, so each
level has one grade that binds:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Limit at 1,100 MHz, seen at 1,200 MHz
     - Limit at 1,200 MHz, seen at 1,100 MHz
     - Binding
   * - Lane
     - 0.6 x 1.091 = 0.655%
     - 0.7 / 1.091 = 0.642%
     - 0.6% at 1,100 MHz
   * - Top
     - 2.4 x 1.091 = 2.618%
     - 2.3 / 1.091 = 2.108%
     - 2.3% at 1,200 MHz

The lane's effective limit at the grade is therefore 0.655%, from its
1,100 MHz sign-off, and its 0.7% is never reached. The two levels can use
0.655 + 2.3 = 2.955% at 1,200 MHz, within the 3%. Scaled the same way,
release 1.2's drops would be 0.51 x 1.091 = 0.56% VDD in the lane (lane-08)
and 1.60 x 1.091 = 1.75% VDD in the top (top-19), an estimate with room at
both levels.

Insertion and skew at 1,200 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits and the budget of section "Insertion and skew" do not change,
because the budget's segments are delays of cells and wire and not shares
of a period. The crossing skew and the derate on the clock paths that
launch and capture do not share are fixed in ps, so they take a larger part
of the shorter period: 100 ps of crossing skew is 12.0% of 833 ps against
11.0% of 909 ps. The grade's top is built to the same target as release
1.2's, so its trees should come out near release 1.2's depth of about
400 ps and not toward the budget's ceiling.

Flow margins
~~~~~~~~~~~~

The flow's margins were first measured on 1,100 MHz runs. None of them is a
share of a period, but each rests on how a layout moved between two stages
of the flow, and a layout built at 1,200 MHz may move differently. Each is
measured again on the grade's own runs, by the same statistic on the same
class. The hold margins take the larger of the two figures, since one run's
95th percentile is a thin base for lowering a margin. The hold table of
top-21 is ``runs/top-21/hold_buffers.txt`` (``scripts/hold_buffers.sh``).

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 26

   * - Margin
     - 1,100 MHz
     - Source
     - 1,200 MHz (flow)
   * - Top hold repair after the tree, by class: scan input, register
       data, pclk register data, lane output, SRAM pin, lane pin, output
       port
     - 7, 9, 9, 15, 14, 5, 5 ps
     - The ECO's 4 ps plus the hold lost at the 95th percentile from the
       tree's estimate to the routed layout (top-11). Lane outputs take the
       register data margin plus the ECO's 6 ps for the lanes' views
     - 7, 9, 9, 15, 14, 5, 14 ps. top-21 lost 1.7, 3.7, n/a, n/a, 5.0,
       -3.9 and 9.7 ps; the output ports take 4 + 9.7
   * - Top hold repair on the global routes, functional mode, same classes
     - 7, 9, 15, 16, 12, 6, 10 ps
     - The ECO's 4 ps plus the loss from the global routes to the routed
       layout (top-11). pclk registers lost 11.0 ps (top-13). Lane outputs
       take 4 + 7.3 + 4.3 ps (top-15)
     - 7, 9, 19, 16, 14, 6, 14 ps. top-21 lost 2.2, 4.4, 14.8, n/a, 9.9,
       -4.8 and 9.3 ps
   * - Top hold repair on the global routes, shift mode, same classes
     - 7, 9, 45, 16, 12, 6, 10 ps
     - As the functional mode, with pclk registers at 40.3 ps lost in shift
       (top-12)
     - 7, 9, 45, 16, 14, 6, 15 ps. top-21 lost 2.2, 4.3, 22.2, n/a, 9.9,
       -4.8 and 10.7 ps
   * - Top hold ECO margin
     - 4 ps
     - Keeps release 1.0's worst hold at FF (+3.2 ps func, +1.9 ps shift)
       on the routed layout
     - 4 ps, by the same derivation, since the hold target is the same at
       both grades
   * - Top hold ECO, paths that leave a lane
     - 6 ps on top of the 4 ps
     - The lanes' views read these paths up to 6 ps better than flat
       timing (top-10, top-13)
     - 6 ps. Not measured at the grade: top-21's table has no lane-output
       class
   * - Top slew ECO target
     - 288 ps
     - 10% under the kit's 320 ps. Routed nets read up to 326.0 ps where
       their global routes had read under 256 ps (top-16, top-17)
     - 288 ps. In top-21 the ECO read two nets over it (296.6 ps at most)
       and flat timing then read the worst pin at 288.0 ps
   * - Top slew and load repair margin
     - 20%
     - APB nets came out of routing up to 16% over the limit at SS (top-05)
     - 20%. top-21's long nets read 1.22 times their global-route slew at
       the 90th percentile (``runs/top-21/rc_compare.txt``)
   * - Lane boundary margin, in the lane's flow constraints
     - 15 ps (max on ``rst_n``, ``cfg_``, ``rate_`` and the functional
       outputs, min on the same ports and on ``ch_``)
     - The flat top reads the lane's boundary paths 4 to 6 ps worse than
       the lane alone. ``ch_`` keeps the min side only (lane-06)
     - 15 ps. Not measured at the grade on the boundary paths alone. The
       lane's worst hold at FF read +6.3 ps flat in top-21 and +6.4 ps in
       lane-10 alone

Release-1.3-01, built with these margins, measured the same losses again
(``runs/release-1.3-01/hold_buffers.txt``). Two classes lost more on the
global routes than top-21's figure: SRAM pins 11.5 ps and output ports
11.1 ps in the functional mode, 1.5 and 1.1 ps over what their margins
allow after the ECO's 4 ps. The routed layout kept both above the ECO's
margin (SRAM pins +8.4 ps at FF) and sign-off read +6.9 ps, so the margins
were left as they are. The scan links across leaves lost at most
10.4 ps there, against 32.1 ps in top-21 before the split was changed.

The tree's table has a pclk register data class of one endpoint in top-21,
since the pclk registers' estimated slack after the tree is mostly above
the table's 60 ps window; that class keeps release 1.2's figure. The
lane-output class is counted with the register data in the table.

Two of the flow's settings carry no measured source. The hold repair of
the stock flow keeps 10 ps, and the hold ECO swaps a cell only while the
setup slack through it stays above 50 ps. The second matters more at the
grade, where setup slack is smaller and fewer cells may be swapped. The
synthesis targets follow from the periods, 909 and 1,818 ps at 1,100 MHz
and 833 and 1,666 ps at 1,200 MHz.

Sizing
------

The size parameter is ``TAPS``, the taps per branch of ``ins_pfb``, with 6
planned and 4 to 8 accepted. Throughput does not depend on it. Cells are
counted at the first synthesis and again at the first placement (without
fill, tap and decap cells), and ``TAPS`` is then set so that the placed count
of the four lanes and the top comes nearest 102,000. If the lanes are off
their estimate, the planned size is corrected here. Nothing is padded or cut,
and every multiplier, adder tree and delay line is at full width from the
first synthesis.

The first synthesis and placement were run at ``TAPS`` = 6 (runs lane-02 and
top-02 in ``runs/``). The lane came out at about 17,000 cells, not 21,000,
because its Farrow and detector need fewer cells than planned, and the total
at 94,581. Each step of ``TAPS`` adds about 1,700 cells to the bank, so
``TAPS`` = 8 gives the count nearest 102,000 and is the design's value. The
planned size of a lane is corrected to 17,000 cells, and of the top's own
logic to 31,000 at ``TAPS`` = 8.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Cells
     - Estimate
     - First synthesis, ``TAPS`` = 6
     - First placement, ``TAPS`` = 6
   * - ``ins_lane``, each
     - 21,000
     - 17,512
     - 16,902
   * - ``ins_top``, own cells
     - 18,000
     - 27,736
     - 26,973
   * - Total, four lanes and top
     - 102,000
     - 97,784
     - 94,581

The counts exclude macros, tap, fill and decap cells. The bank's unit
synthesis gave 10,460 cells at ``TAPS`` = 6 and 13,864 at 8.

The sign-off limits hold a cell ceiling for each level (42,000 for the lane,
36,000 for the top), set at twice the first estimates of 21,000 and 18,000
because synthesis settings alone can move a count by half. Against the
corrected sizes the margins differ. The lane's ceiling is about 2.5 times
its 17,000 cells, but the top's is only 1.16 times its corrected 31,000 and
1.11 times top-19's 32,431 placed cells. The 1,200 MHz grade synthesizes the
top at 833 ps, which tends to add cells, so its first synthesis is checked
against the 36,000 before placement. The ceiling is not the estimate. The
estimate is met by the placed total of the four lanes and the top against
about 102,000, which the README reports with its run.

Verification
------------

The specification and the bit-exact Python model come first. The model
implements the channelizer, the lanes and the bonding estimator of section
"Signal processing", and the pairing of symbols into queue entries when a
hold-back changes in traffic. It writes each case's samples, APB writes and
expected symbols under ``tests/cases/``. The bench checks the queue and
stream rules of the interface document itself. The self-checking top-level testbench is written from the
specification by a different author than the RTL. It has at most twelve
runs, under 40 seconds together, and each run fails on any symbol that
differs from the model's or is lost without a drop flag.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does
   * - ``workload``
     - Four carriers at 250 Mbaud with a bonded group of three at full skew.
       Stalls 28 clk_q cycles to pre-fill the queues, then counts the
       symbols of the 256 clk_q cycles that begin two clk_q cycles after
       ``m_axis_tready`` rises (the beats of the 3rd to the 258th clk_q edge
       at which it is high) and prints ``FIGURE symbols_per_q_cycle``
       (goal at least 4.0). Its activity gives the power.
   * - ``holdback``
     - Bonded hold-backs of 224 and 225, equal aligned positions in every
       beat, and a 40-cycle stall in which a drop on one member becomes the
       same drop on every member (rule 4 of the interface document's
       "Release and arbitration"). Before the stall, hold-backs are lowered
       by even and odd steps in traffic and in a gap of the samples. The gap
       is used to lower lane 3 just after it completed an entry, so that its
       next symbol has no partner. The run checks the symbols that each
       change leaves out, the drop flags of both members at the positions
       passed over, and that no overflow flag is set.
   * - ``pair``
     - Pairs on lanes 0 and 2 and on lanes 1 and 3, then an overdriven
       carrier that takes one lane's detector to both saturation limits.
   * - ``stall``
     - Stalls of 28 clk_q cycles (no loss) and 40 (aligned drops, overflow
       flags and interrupt).
   * - ``reset_div``, ``reset_s``, ``reset_car``, ``reset_q``
     - Each reset alone, at its minimum length, in mid-traffic, with a
       transfer in the first cycle after it ends. ``reset_car`` also takes a
       commit written during the reset.
   * - ``reset_apb``
     - ``presetn`` alone in traffic, and in each pclk cycle of a commit
       handshake. Traffic continues with the running configuration, and
       ``pready`` falls as soon as ``presetn`` does.
   * - ``reset_all``
     - All resets together at their minimum lengths, from a random start and
       in each clk_q cycle of a commit handshake. In the last segment lane
       2's hold-back is lowered in the case's gap just after a discarded
       symbol, so that its first entry is position 1.
   * - ``config``
     - Rate and gain commits in traffic with no slip, new values staged in
       every register without a commit (nothing may change), a bonded member
       disabled, lanes leaving and joining a group with lock kept, groups of
       three on lanes 0, 2 and 3 and on lanes 1, 2 and 3, then the case
       ``regroup``, compared bit for bit across a commit that forms a group
       of three seeded from a running integral.
   * - ``apb``
     - Register map, reset values, refused writes, busy, W1C and ``irq``,
       with every register of every lane written in three orders and read
       back. A ``COMMIT`` write of 0 is never refused.

Every run but ``workload`` toggles scan_clk with ``test_mode`` at 0 and
checks that the stream outputs change only on clk_q edges.

The top-level bench sees a lane only through the top's ports, and
``ins_bond`` reads ``ted_err`` only with ``ted_valid``. The lane therefore
also has a testbench of its own, which drives one lane alone with the
channel samples of lanes 1 and 3 of the case ``singles`` (one run each) and
compares every lane output with the model in every clk_car cycle, valid or
not. A third run gives lane 3 shared estimates near both limits at its
``rate_`` port for 100 cycles each, so that its integral saturates at both
ends once the estimate is gone. Sign-off runs it as an extra bench of ``ins_lane``, which counts for
coverage and mutants but not at a release.

Release 1.2's lock definition adds runs to both benches, also as extra
benches (the top's own bench has its twelve). The lane bench keeps a lock
score of its own, written from the *Lock* paragraph, and checks it in every
cycle of every run. Its runs take the cases ``empty``, ``noise`` and
``fade``, whose texts give the cycles where lock must rise and clear.
``+test=floor`` drives constant channel levels that the interpolator passes
unchanged (64 on one rail locks with the 32nd output, 63 on both never
gains score), and ``+test=score`` shows that one symbol below the floor
keeps lock at a score of 63, that the eighth in a row drops it, and that
one invalid sample clears it. The top bench's ``lock_empty``, ``lock_noise``
and ``lock_fade`` read ``STATUS`` throughout the same cases and check the
stream as every other run does. ``lock_noise`` runs two single lanes beside
a bonded pair at 950 Msym/s, which is the mix that found the arbiter's
one-entry beats waiting for the output register (review row A1).

Sign-off is the installed ``signoff`` command, run on ``ins_lane`` and then on
``ins_top`` from their configurations in ``signoff/``. The project's own
scripts cover what it does not measure:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Check
   * - Scan shift
     - Flushes every chain on the final netlist at 100 MHz, entering and
       leaving shift under reset.
   * - Four-state reset
     - A short Icarus run in which no control output is unknown after reset.
   * - Flat timing
     - Both levels' final netlists and parasitics linked and timed in one
       session, in each mode at both corners.
   * - Crossing report
     - Worst setup and hold slack per crossing class at both corners, none
       negative and none unconstrained.
   * - Insertion and skew
     - Insertion and skew through the hierarchy against the limits of
       section "Clocking".
   * - SLVT share
     - SLVT cells of each level, at most 28%.
   * - Utilization and outline
     - Lane utilization at 54% and its 1.6:1 outline.
   * - M6 reservation and channels
     - A third of the lane's horizontal M6 tracks free in the band, the
       corridors free of M6 across the top, channels at most 12 um.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules (numbers 0 to 29) and 20 in
control logic (90 to 109) at each level. The draw follows the text of each
expression and a seed, so a number names a mutant only within one draw and
one RTL version. The default draw has no seed and is the one that binds.
Seeds 2 and 3 were drawn as well to find weak spots. The table lists every
mutant that survived a draw of an earlier bench or of the current one, with
the RTL at 836e71b unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 40 34

   * - Level
     - Draw
     - Number
     - Change
     - Outcome
   * - top
     - default
     - 11
     - RTL at d5343ba: ``u_queue_wr3`` loads its first symbol on every
       symbol, not only at even positions
     - ``holdback`` fails it (a symbol in two entries). On the RTL at
       836e71b sign-off proves it equivalent, since ``paired`` keeps a first
       symbol loaded at an odd position from being used
   * - top
     - default
     - 94
     - ``u_queue_wr2`` pairs after a discarded symbol (``accept`` stuck at 1
       in ``paired``)
     - Caught by ``reset_all`` (lane 2's first entry after the gap)
   * - top
     - seed 2
     - 15
     - The clk_s root mux passes clk_s in test mode
     - Caught by ``reset_all``, which runs traffic on scan_clk with clk_s
       running
   * - top
     - seed 2
     - 92
     - The SRAM of queue 0 reads while ``ren_in`` is low
     - Equivalent, argued below
   * - top
     - seed 2
     - 99
     - ``step[0]`` taken as 0 in the logic of ``pending``
     - Equivalent, argued below
   * - top
     - seed 3
     - 12
     - The second stage of the pclk reset synchronizer loses its
       asynchronous reset
     - Caught by ``reset_apb`` (``pready`` high after ``presetn`` fell)
   * - top
     - seed 3
     - 20
     - A ``COMMIT`` write of 0 is refused like a commit
     - Caught by ``apb``
   * - top
     - seed 3
     - 95
     - Lanes 0, 2 and 3 are not taken as a group of three
     - Caught by ``config``
   * - top
     - seed 3
     - 108
     - The lock level shadow loads without a commit
     - Caught by ``config`` (staged words without a commit)
   * - top
     - seed 3
     - 15
     - The clear acknowledge synchronizer resets bit 0 of its first stage
       to 1
     - Not caught, argued below
   * - top
     - seed 3
     - 90, 109
     - A lane's lock counter restarts at 1, or counts with bit 3 forced
     - Not caught at the top, where lock is read only through ``STATUS``.
       The lane's own testbench catches both at the lane level
   * - lane
     - default
     - 29
     - ``ted_err`` between strobes with bit 3 set
     - Caught by the lane's own testbench
   * - lane
     - default
     - 11
     - ``w_sum[34]`` stuck at 0 in the clamp's upper flag
     - Proved equivalent by sign-off and replaced in the draw
   * - lane
     - seed 2
     - 4
     - The integral saturates to the wrong end (``~i_sum[32]`` inverted)
     - Caught by the lane's own testbench, run with estimates near the limits
   * - lane
     - seed 3
     - 15
     - ``w_sum[33]`` stuck at 0 in the clamp's upper flag
     - Equivalent, argued below

Mutant 92 of seed 2 makes the SRAM of queue 0 load ``rdata_out`` on every
clk_q edge, also when ``ins_arbiter`` holds ``ren_in`` low. The arbiter
registers ``head_valid`` from ``ren`` on the same edge, so a word read with
``ren`` low is present only in a cycle with ``head_valid`` at 0. Every use
of the read data is gated by ``live``, which includes ``head_valid``: the
position compares feed ``ready``, ``step`` and ``discard`` only through
``live``, ``first_position`` is used only under ``start_group``, which
takes the lowest live member, and a lane's entry enters a beat or its flags
are carried only when the lane is sent or discarded, which needs ``live``.
The next cycle with ``head_valid`` at 1 follows an edge with ``ren`` high,
where both versions load the same word. No register and no port can differ.

Mutant 99 of seed 2 replaces ``step[0]`` by 0 as the condition that holds
``pending[0]``, so in a cycle with ``step[0]`` at 1 the register's logic
falls through to the branches of a pushed beat. Those change ``pending[0]``
only for a beat of group 0 that is a third-member beat or a group beat. A
third-member beat of group 0 needs ``pending[0]`` at 1, and ``step[0]``
needs it at 0. A group beat of group 0 needs ``ready[0]``, which needs
every member's head live at the group's next position, while ``step[0]``
needs a live head above it. Both cases are excluded, so ``pending[0]`` takes
the same value as in the RTL in every cycle. Sign-off's proof did not
decide either mutant on the whole top, so both stay survivors of that draw.

Mutant 15 of the top's seed 3 makes the clear acknowledge synchronizer
show bit 0 high for one pclk cycle after ``presetn`` ends, which cuts a
clear request of ``OVERFLOW`` bit 0 written in the first cycle after the
reset to one pclk cycle. The clk_car side samples the request within two
clk_car cycles, so the flag is cleared as in the RTL. It differs only when a
second clear of bit 0 follows before the acknowledge returns and a drop
falls between the two, which the mutant clears and the RTL keeps. That
window is a few pclk cycles long right after a reset, and no run aims at
it.

Mutant 15 of the lane's seed 3 drops ``w_sum[33]`` from the test for an
interval of 2\ :sup:`32` or more. ``w_sum`` is ``cfg_rate - P - I_eff`` at
35 bits, with ``cfg_rate`` at most 2\ :sup:`32` - 1 and ``P`` and
``I_eff`` at least -2\ :sup:`31` each, so it never exceeds
2\ :sup:`33` - 1. A sum that is not negative therefore always has bit 33 at
0, and a negative one has bit 34 at 1, which clears the upper flag in both
versions.
