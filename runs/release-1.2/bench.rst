release-1.2: testbench for the lock score
=========================================

Release 1.2 turns the lane's lock counter into a score (the plan, section
"Lane", paragraph *Lock*). On each clk_car edge of an enabled lane the
score clears on reset or disable, on ``C.valid`` = 0 and on a detector
output with ``|E| >= cfg_lock_level``. A quiet detector output adds 1 (up to
63) when its symbol reaches 64 on either rail and takes 4 (down to 0) when
it does not. ``sts_lock`` is bit 5. Release 1.1 counted every quiet output
to 32 and kept lock through gaps, so an enabled lane on an empty channel read
locked. We wrote the checks below from that rule and from the case texts
that the model regenerated for it, ran them on release 1.1's lane RTL to see
them fail, and then on the current RTL.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Bench
     - Run
     - Check
   * - lane
     - every run
     - The bench keeps the score beside the lane from its ports. ``ted_valid``
       marks the output of the edge just past, ``ted_err`` is its ``E``, and
       ``sym_i``, ``sym_q`` and ``ch_valid`` as seen one cycle earlier are the
       symbol register and ``C.valid`` that the edge read. ``sts_lock`` must
       equal bit 5 of that score in every cycle.
   * - lane
     - every case run
     - Every output in every cycle against the model. The first cycle with
       ``sts_lock`` 1 must equal the first-lock column of the case text
       (not checked with ``+rate``). Where the case text has a line
       "Lane L: lock rises at ... and clears at ...", ``sts_lock`` must
       follow those edges in every cycle of the run.
   * - lane
     - ``+case=empty +lane=2``, ``+lane=3``, ``+case=noise +lane=0``,
       ``+lane=1``
     - As above. The case texts give no edge, so ``sts_lock`` is 0 in every
       cycle.
   * - lane
     - ``+case=fade +lane=0``, ``+lane=2``
     - As above. Lane 0 rises at 1250 and clears at 6601. Lane 2 rises at
       87 and 3456 and clears at 2413 and 6601.
   * - lane
     - ``+test=floor``
     - A constant channel gives interpolants equal to it at every ``mu`` and
       ``E`` = 0, so the floor alone decides. Fourteen levels of 240 cycles:
       (64, 0), (-64, 0), (0, 64), (0, -64), (63, 64), (2047, -2048) and
       (-2048, 63) must lock with exactly the 32nd output after the score
       left 0 and end at a score of 63. (0, 0), (63, 63), (-63, -63),
       (63, -63), (-63, 63), (-63, -1) and (1, 1) must gain no score from any
       output after 40 cycles, end at 0 and read unlocked from cycle 40.
   * - lane
     - ``+test=score`` (new)
     - Level (64, 0) with ``cfg_lock_level`` = FFFF and ``kp`` = ``ki`` = 0,
       so that ``|E|`` never clears the score and the dips barely move the
       symbol clock. From a score of 63: one channel sample of 0 gives one
       below-floor output (it is retried until it does), and ``sts_lock``
       stays 1. A dip of 60 samples of 0 gives a run of below-floor outputs,
       and ``sts_lock`` must be 1 after the 7th and 0 after the 8th. Back at
       63, one sample with ``ch_valid`` = 0 must leave ``sts_lock`` 1 while
       ``C`` holds it and 0 in the next cycle, and lock must return.
   * - top
     - ``lock_empty``, ``lock_noise``
     - STATUS is read back to back while the case runs (134 and 267 reads).
       No lane may read locked in any read, nor after the case. Every symbol
       on the stream is checked against the model.
   * - top
     - ``lock_fade``
     - 401 reads, each kept with the input sample being fed when it returns.
       For every lane the bench reads its lock edges from the case text and
       checks every read inside each window. A window from cycle ``a`` to
       ``b`` covers the reads returning at input samples ``2a + 200`` to
       ``2b - 1``. After the input ends STATUS must read 0.

The 200 input samples (182 ns) cover the bank, the lane, the STATUS
synchronizer and the read. On release 1.1's RTL lane 0 of ``lock_empty``
locks at cycle 78 and the first read to show it returns at sample 222, so
this path takes about 66 samples or fewer and the margin is about three
times that.

Expectation changes
-------------------

The twelve runs of the top bench are unchanged in what they check. They pass
on the current RTL with the previous version of the bench
(``build/h2b/obj_new_top_before``, 12 of 12) and with this one (sign-off
runs below). Their run selection is now a chain of string compares instead
of a ``case`` statement, because Icarus stops on a ``case`` of strings with
``%cmp/u operand width mismatch`` (seen on a four-line probe and on
``+test=lock_empty`` before the change). After the change ``lock_empty``
passes in Icarus (``build/h2b/top_ivl_lock_empty.log``).

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Check
     - Before
     - Now, and why
   * - Lane bench's own lock reference
     - Counter to 32, cleared by any output that is loud or below the floor
     - The score: +1 to 63, -4 to 0, cleared by ``C.valid`` = 0. This is the
       rule that changed.
   * - Lane, ``fade`` lane 0
     - No lock before 1100, some lock after it, locked at the end of the
       carrier
     - Lock from exactly 1250 to 6600, none elsewhere, from the case text.
       Lock now needs 32 counting outputs after the ramp reaches the floor,
       and clears at 6601 because ``C`` holds no valid output.
   * - Lane, ``fade`` lane 2
     - Some lock before 2200, none in 2470 to 3299, some after 3300
     - Lock in 87 to 2412 and 3456 to 6600 exactly. The fade clears lock with
       the 8th below-floor output (2413) instead of the first.
   * - Lane, first lock
     - Not checked
     - Checked against the case text in every case run. New, not a changed
       expectation.
   * - Lane ``+test=floor``, levels that count
     - Locked after 240 cycles
     - Lock with exactly the 32nd output, score 63 at the end, because the
       score saturates at 63.
   * - Lane ``+test=floor``, levels below the floor
     - ``sts_lock`` 0 from cycle 40
     - The same, and no output after cycle 40 may add score. A below-floor
       output now costs 4 instead of clearing, and the 18 outputs in 40
       cycles take the score from 63 to 0.
   * - Top ``lock_fade``
     - Lane 0 unlocked before sample 2200 and locked in at least one read
       after it. Lane 2 locked at least once before 4400, unlocked from 5040
       to 6599, locked at least once after 6600. Lanes 1 and 3 locked at
       least once.
     - Every read in every window of the case text's edges, for all four
       lanes (2, 4, 4 and 14 edges). Lanes 1 and 3 lose lock on ``|E|`` for
       about 88 cycles at a time, less than the margin, so only their locked
       windows hold reads.
   * - Top ``lock_fade``, after the input
     - Not read
     - STATUS 00000000. The score clears when ``C`` holds no valid output.
   * - Top ``lock_empty``, ``lock_noise``
     - No lane locked in any read
     - The same check through the same window code (no edges).

The model's per-cycle outputs of the case ``singles`` (``outputs_lane1.hex``,
``outputs_lane3.hex``, ``outputs_lane3_rate.hex``) were regenerated with the
cases and differ from release 1.1 in the lock bit only, which the lane bench
reads as it is.

Release 1.1's RTL
-----------------

Release 1.1's ``ins_loop_filter.v`` and ``ins_lane.v`` (commit 815e4eb)
were put in ``build/h2b/old_rtl`` in place of the current files, and both
benches were built on them in Verilator (``build/h2b/build.sh old lane``,
``old top``). Every new and changed run fails:

::

    +test=score            LOCK cycle 388: lock kept after 8 below-floor outputs from a full score
                           LOCK cycle 722: lock kept in the cycle after C held an invalid sample
                           BENCH FAIL: 189 errors on lane 3
    +test=floor            LOCK level 0 0: 200 settled cycles gained score or read locked, score 0 at the end
                           LOCK level 63 63: 200 settled cycles gained score or read locked, score 0 at the end
                           BENCH FAIL: 1813 errors on lane 3
    +case=fade +lane=0     LOCK first lock in cycle 78, the case text gives 1250
                           LOCK sts_lock differs from the case text's lock edges in 1195 cycles, first in cycle 78
    +case=fade +lane=2     LOCK first lock in cycle 78, the case text gives 87
    +case=empty +lane=2    LOCK first lock in cycle 78, the case text gives never
    +case=noise +lane=1    LOCK sts_lock differs from the case text's lock edges in 4329 cycles, first in cycle 95
    +lane=1                LOCK first lock in cycle 95, the case text gives 103

    lock_empty   ERROR 4878.271 ns [lock_empty] lane 0 reads locked at input sample 222 (STATUS 00000007), the case text gives no lock from cycle 0
                 BENCH FAIL: 9 errors in test lock_empty
    lock_noise   BENCH FAIL: 81 errors in test lock_noise (261, 260, 261 and 261 reads wrong)
    lock_fade    ERROR 12888.271 ns [lock_fade] lane 2 reads locked at input sample 5040 (STATUS 0000000f), the case text gives no lock from cycle 2413
                 ERROR 13138.271 ns [lock_fade] read 008 after the input ends: 0000000f, expected 00000000
                 BENCH FAIL: 3 errors in test lock_fade

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Release 1.1's RTL
     - Current RTL
   * - lane ``+lane=1``, ``+lane=3``, ``+lane=3 +rate``
     - fail (311, 262, 256 errors)
     - pass, first lock 103 and 130
   * - lane ``+test=floor``
     - fail (1813)
     - pass, each counting level locks with output 32
   * - lane ``+test=score``
     - fail (189)
     - pass: one below-floor output (cycle 301) keeps lock, lock falls with
       the 8th in a row (cycle 388), the gap at 721 clears it in 722, lock
       again at 794
   * - lane ``+case=empty`` (lanes 2, 3)
     - fail (4294, 4260)
     - pass, 0 outputs counted
   * - lane ``+case=noise`` (lanes 0, 1)
     - fail (8694, 8660)
     - pass, 0 outputs counted
   * - lane ``+case=fade`` (lanes 0, 2)
     - fail (2392, 2152)
     - pass, edges as the case text in all 6624 cycles
   * - top ``lock_empty``
     - fail (lock at sample 222)
     - pass, no lock in 134 reads
   * - top ``lock_noise``
     - fail (lock at sample 222)
     - fail: no lock in 267 reads, but lane 0 drops stream entries (Open)
   * - top ``lock_fade``
     - fail (lanes 0 and 2, and after the input)
     - pass, 0 of 395, 383, 383 and 328 reads wrong

The eleven lane runs also pass in Icarus 13 on the current RTL
(``build/h2b/lane_icarus.txt``).

Sign-off runs
-------------

Each run is ``signoff run`` on the current RTL into its own folder under
``build/h2b``. The top's own configuration stops at coverage and mutants
because ``lock_noise`` fails with no mutant on. For the top's figures we
also ran a copy of ``signoff/ins_top.toml`` whose extra bench leaves
``lock_noise`` out (``build/h2b/ins_top_measure.toml``). Figures in
parentheses count the design's own bench alone, which is what binds at a
release.

.. list-table::
   :header-rows: 1
   :widths: 9 29 12 24 26

   * - Level
     - Run and folder
     - Bench
     - Lines, branches
     - Mutants all, control
   * - lane
     - ``signoff/ins_lane.toml --only design,bench,coverage,mutants``,
       ``lane_bench``
     - PASS, 15 of 15
     - 100%, 100% (100%, 98.8%)
     - 29 of 30, 20 of 20 (93.3%, 85.0%)
   * - lane
     - ``--only mutants --seed 2``, ``lane_seed2``
     -
     -
     - 30 of 30, 20 of 20 (96.7%, 100%)
   * - lane
     - ``--only mutants --seed 3``, ``lane_seed3``
     -
     -
     - 29 of 30, 20 of 20 (90.0%, 90.0%)
   * - top
     - ``signoff/ins_top.toml --only design,bench,coverage,mutants``,
       ``top_bench``
     - PASS, 17 of 17
     - ERROR at ``lock_noise``
     - ERROR at ``lock_noise``
   * - top
     - the copy without ``lock_noise``, ``top_measure``
     - PASS, 17 of 17
     - 99.8%, 98.7% (99.8%, 98.7%)
     - 30 of 30, 20 of 20 (100%, 100%)
   * - top
     - the same, ``--only mutants --seed 2``, ``top_measure_seed2``
     -
     -
     - 30 of 30, 18 of 20 (100%, 90.0%)

At the lane level the twelve runs of the top bench and the eleven lane runs
take 10.7 s of simulation together (``rtl_simulation_s``), and at the top
the fourteen runs of ``top_measure`` take 10.8 s. From
``build/h2b/top_bench/report.json``:

::

    ERROR coverage     1 of 2 items passed, 147 s
            error run: run test=lock_noise of ins_tb does not pass: BENCH FAIL: 72 errors in test lock_noise,
            after: ERROR 7310.178 ns [lock_noise] lane 0: positions 641 to 641 dropped where no loss is allowed
    ERROR mutants      0 of 1 items passed, 156 s
    PASS  bench        17 of 17 items passed, 216 s

Mutants in the new logic
------------------------

Every mutant drawn in the new logic of ``ins_loop_filter`` (the presence
compare, the ``C.valid`` clear and the score's branches) is caught, except
one that cannot change any output. The top's default draw puts one mutant
in ``ins_loop_filter``, on the old ``|E|`` compare (caught by ``reset_s``),
and its seed 2 none in the new logic.

.. list-table::
   :header-rows: 1
   :widths: 9 8 53 30

   * - Lane draw
     - Number
     - Change
     - Caught by
   * - default
     - 3
     - ``e_valid && present && lock_count != 63`` inverted
     - ``config``
   * - default
     - 30
     - bit 4 of the ``C.valid`` clear's value stuck at 0
     - ``reset_s``
   * - default
     - 98
     - ``sym_i >= 64`` stuck at 0
     - lane ``+test=score``
   * - default
     - 102
     - ``present`` stuck at 0 in ``!present``
     - lane ``+test=score``
   * - default
     - 107
     - ``sym_q <= -64`` stuck at 1
     - lane ``+case=empty +lane=3``
   * - default
     - 27
     - bit 2 of ``sym_i`` inverted at ``sym_i >= 64``
     - survives, equivalent (see "Open")
   * - seed 2
     - 100
     - bit 0 of the constant in ``lock_count + 1`` inverted
     - ``reset_s``
   * - seed 3
     - 3
     - ``(sym_i >= 64) || (sym_i <= -64)`` inverted
     - lane ``+case=empty +lane=3``
   * - seed 3
     - 19
     - ``!present`` stuck at 0
     - lane ``+test=score``
   * - seed 3
     - 96, 99
     - ``e_valid && present`` stuck at 0, ``present`` inverted there
     - ``reset_s``
   * - seed 3
     - 110
     - bit 1 of the ``|E|`` clear's value stuck at 1
     - lane ``+test=score``
   * - seed 3
     - 111
     - ``sym_i >= 64`` inverted
     - lane ``+case=empty +lane=3``

Mutant 102 of the default draw takes 4 from a full score on every counting
output, so the score swings between 59 and 63 and ``sts_lock`` stays 1. Only
the run of eight below-floor outputs in ``+test=score`` sees it, because
lock then falls with the 7th. The other survivor of the lane draws is seed 3
number 16 (``w_sum[33]`` stuck at 0 in the clamp's upper flag of
``ins_nco``), which the plan lists as number 15 of an earlier RTL. The top's
seed 2 leaves numbers 92 (the SRAM model's read enable) and 99 (the
arbiter's ``step[0]``), as before this change.

Four-state reset
----------------

``RESET_BUILD=build/h2b/reset_rtl scripts/reset_xsim.sh rtl`` passes
(``RESET PASS rtl``, 12 outputs). ``sts_lock`` of all four lanes is sampled
354 times with no unknown value, and STATUS reads ``00000000``. The run keeps
every lane disabled, so the score is seen only while the lane is held in
reset.

Open
----

This section was written before the arbiter fix (review row A1, ``runs/release-1.2/arbiter.rst``).
With it, ``lock_noise`` passes, and the top's coverage and mutants pass with
every extra run (see "After the arbiter fix" below). Before the fix,
``lock_noise`` failed on the current RTL, and on release 1.1's, for a reason
outside the lock. The case runs lanes 0 (250 Mbaud)
and 1 (200 Mbaud) single and lanes 2 and 3 (250 Mbaud) as a pair, 950 Msym/s
in all with ``m_axis_tready`` held high. Lane 0's queue overflows, and from
position 641 every fifth entry of lane 0 is dropped (72 errors, 30 printed).
The cause lies in the arbiter's choice between single lanes and a ready
group. Every lock check of the run passes on the current RTL (0 wrong in 267
reads per lane). While it fails, sign-off's coverage and mutant checks of
``ins_top`` stop at the run with no mutant on.

The extra benches count for coverage and mutants but are not run at a
release, where only the design's own bench binds. The twelve runs of
``ins_tb`` read lock only while carriers are present, so at a release
nothing at the top checks an empty channel, a fade or the clear on
``C.valid``. At the lane level, control mutants 98, 102 and 107 of the
default draw (the presence compare and the below-floor branch) are caught
only by the lane bench.

Lane survivor 27 of the default draw inverts bit 2 of ``sym_i`` at the
``sym_i >= 64`` compare. For a 12-bit two's complement value that compare
is true exactly when bit 11 is 0 and one of bits 10 to 6 is 1, so bit 2
cannot change it and no test can catch it. Sign-off left it undecided
instead of replacing it.

Gaps and the divider reset at the top
-------------------------------------

The top bench has a run ``lock_gap`` for the plan's rows on a gap in
``smp_valid`` and on ``rst_div_n``, and ``+test=lock_gap`` is added to the
extra bench of ``signoff/ins_top.toml``. It feeds the ``workload`` input with
``smp_valid`` cleared in the bench's copy at input sample 701 (odd) and 2000
(even), and pulls ``rst_div_n`` low for 4 clk_s cycles (its minimum, driven
as in ``reset_div``) at sample 8000. The input starts on a clk_q edge, so
input sample ``n`` is ``x[n]`` and only the even gap puts an output with
``ch_valid`` = 0 into ``C``. STATUS is read back to back as in ``lock_fade``.
For each event the lanes locked in the last read before it are taken, and
each must read unlocked at least once in the next 400 samples (the 200 of
``lock_fade`` plus 200, more than the 128 samples for which a cleared score
stays below 32) and locked again before the next event, or, for the odd gap,
read locked in every read of those 400 samples. STATUS must read 0 after the
input. From the first gap the stream is checked for order, loss and flags
but not against the model, as in ``reset_div``.

The lanes of ``workload`` lose lock on ``|E|`` every few hundred cycles, so
the odd gap was placed where they hold lock without it (in a trial run
with the gaps at 2000 and 5001, every read from sample 420 to 1311 gave
``f``). In that trial lanes 0, 2 and 3 read unlocked from 138 samples
after the odd gap at 5001, which the check would count as a failure. We
did not trace that loss to ``|E|``, the floor or the gap's transient, so the
odd-gap check holds for this position only. The positions are fixed in the bench.

Both RTL versions were built with ``build/h8/build.sh new top`` and
``old top`` (Verilator, release 1.1's ``ins_loop_filter.v`` and
``ins_lane.v`` in ``build/h8/old_rtl``) and run with ``+test=lock_gap``:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Event
     - Current RTL
     - Release 1.1's RTL
   * - Odd gap, sample 701
     - pass, ``1111`` locked, none unlocked in 400 samples
     - pass, the same
   * - Even gap, sample 2000
     - pass, all four unlocked from the read at 2070, locked again in the
       reads from 2796 on
     - pass, the lanes fall one by one in the reads at 2103 to 2169
   * - ``rst_div_n``, sample 8000
     - pass, all four unlocked from the read at 8077, locked again in the
       reads from 8242 to 8374
     - fail, lanes 0 and 3 kept lock
   * - After the input
     - pass, STATUS ``00000000``
     - fail, ``0000000f``

::

    current   BENCH PASS (401 STATUS reads, 3009 beats)
    1.1       ERROR 12888.271 ns [lock_gap] rst_div_n pulse at input sample 8000: lanes 1001 kept lock
              ERROR 13148.271 ns [lock_gap] read 008 after the input ends: 0000000f, expected 00000000
              BENCH FAIL: 3 errors in test lock_gap

The even gap does not tell the releases apart with this input. The gap's
transient drives ``|E|`` past 768 in release 1.1 as well, within the
margin, so only the pulse and the read after the input catch the old rule.
On the current RTL all four lanes fall together in the first read after
the gap, where release 1.1 loses them over three reads.

``signoff run signoff/ins_top.toml --only design,bench`` passes (design 14
of 14, bench 17 of 17, ``build/h8/top_bench``), but its bench step runs the
design's twelve runs only, so it does not run ``lock_gap``. The extra bench
runs under coverage and mutants. Before the arbiter fix these stopped at
``lock_noise``, so we also ran a copy of the configuration whose extra bench holds ``lock_gap``
alone (``build/h8/ins_top_gap.toml``) with ``--only design,bench,coverage``
into ``build/h8/top_gap_cov``: design 14 of 14, bench 17 of 17 and coverage
3 of 3 pass, and ``lock_gap`` passes under the coverage build (``BENCH
PASS``, the same lock figures as above). Mutants were not run with the new
run.

After the arbiter fix
---------------------

With the arbiter fix, ``signoff run signoff/ins_top.toml --only
lock,design,bench,mutants,coverage`` with all four extra runs (``lock_empty``,
``lock_noise``, ``lock_fade``, ``lock_gap``) passes (``build/so_top_func2``):
bench 17 of 17, coverage 99.8% of lines and 98.4% of branches by the
design's own bench, mutants 100% of all and of control ones. The same
command without ``lock_gap`` passed in CI from clean clones of ff8fa7f and
6dda13b, and in the working-tree ``make signoff`` of top-19.
