Insolation-STR plan
===================

Insolation-STR takes one wideband complex sample stream of 1.1 GS/s, splits
it into four 275 MHz channels, recovers the symbol timing of the carrier in
each channel, and hands the symbols to the demapper on one 96-bit
AXI4-Stream. It is built in ASAP7 at 1.1 GHz as a top level ``ins_top`` and
four copies of one hardened lane ``ins_lane``. The ports and registers are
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

*Lock.* A counter of consecutive detector outputs with ``|E| <
cfg_lock_level`` saturates at 32 and clears on any other output.
``sts_lock`` is 1 while it stands at 32. Note that a quiet detector is all
this measures, so an empty channel also reads as locked.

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
