Insolation-STR design review
============================

Before design work the plan was read against the statement of work by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Every fault below was shown by a
failing case and is now settled in the plan or the interface document. R1
to R22 come from the first reading. C1 to C4 come from a second reading of
the fixed plan, which looked again at resets and configuration changes.
S1 to S11 come from the sign-off runs of the first routed tops (top-05,
top-06) and from the bench's lowered hold-backs, S12 to S15 from top-08 and
top-09, S16 from top-10, S17 from the 1,200 MHz grade's first lane
(lane-09), S18 from top-21 and S19 from the first release run of release 1.3
(release-1.3-01), F1 to F4 from directed cases run against the RTL of
063aab0 on the interface document's reset and arbitration rules, and F5
from a sweep of ``rst_div_n`` over the commit handshake run against the
RTL of 3ee06c0. L1 to L7 come from two readings of release 1.2's lock
definition, the second of the definition fixed after the first, and A1 from
a bench run that the new lock cases added. G1 to G9 come from a reading of
the 1,200 MHz grade's plan, given the statement of work, the plan and the
grade's limits.

Bench runs are named by their ``+test=`` argument, sign-off checks are
those of the installed ``signoff`` command, and runs such as top-06 are the
records in ``runs/``. The bench runs pass in the sign-off ``bench`` check of
top-11 and of release-1, the clean build of release 1.0, and of release-1.1. A row marked open
is not yet covered in full, and the row says what is missing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Divider, wrapper and scan mux in the clock path take 150 to 260 ps at
       SS against the 120 ps planned. clk_car then reaches the lane
       registers at about 720 ps, over the 710 ps limit, and no clk_s launch
       can be both within 600 ps and within 100 ps of it.
     - serious
     - One root, a scan mux and three clock gates, with the counter off the
       clock path. Budget of 150 ps front end, 250 ps top trees and 200 ps
       in the lane, with the clk_s domain balanced to 550 to 600 ps.
     - Insertion and skew script, through the hierarchy at SS and FF
       (top-11: at most 399.6 ps for clk_s, 419.6 ps for clk_car and
       469.2 ps for clk_q at SS). Sign-off ``clocks`` and ``slack`` at SS
       and FF (top-11, release-1).
   * - R2
     - 225 symbols of skew are 112.5 entries. For an odd skew an entry of
       the earliest member pairs with symbols of two entries of the latest,
       so whole-entry alignment is one symbol off.
     - serious
     - Sequence count per symbol, and the queue write side starts its pairs
       one symbol later for an odd hold-back.
     - ``+test=holdback`` with hold-backs of 224 and 225, also lowered in
       traffic and in a gap of the samples by even and odd steps. Model
       self-test of the pairing rule.
   * - R3
     - Releasing a position only when every member holds it starves the
       third member of a group of three. Its queue fills in about 1 us and
       delivery falls to 0.75 Gsym/s. A pair on lanes 0 and 2 fails the same
       way.
     - serious
     - A position is released once every member's write count has passed
       it and is drained over at most two beats, the third entry beside the
       next queue in round-robin order.
     - ``+test=workload`` and ``+test=pair``, with the bench's check that
       members' read positions differ by at most one.
   * - R4
     - At full skew the earliest queue holds 113 to 114 entries, so a stall
       of about 31 clk_q cycles overflows it. A drop on one member then
       leaves the group out of step for good.
     - serious
     - A drop on one member drops the same position on every member. The
       interface document states the longest lossless stall (28 clk_q
       cycles).
     - ``+test=stall`` with stalls of 28 and 40 cycles.
   * - R5
     - A goal of 1.1 Gsym/s is the stream's exact ceiling. A clock of 455 ps
       half period scores 1.0989 and fails a correct design, the pre-fill
       condition is not visible at the ports, and the starving arbiter of R3
       still scores 1.1.
     - serious
     - Goal ``bench_symbols_per_q_cycle`` of at least 4.0, counted over 256
       clk_q cycles after a pre-fill. The workload fails on any lost symbol.
     - ``+test=workload``. Sign-off ``goals`` (4.0 symbols per clk_q cycle
       in lane-07, top-11 and release-1).
   * - R6
     - Write pointer 70, read pointer 60. ``rst_q_n`` alone clears the read
       side and 60 delivered entries go out again. ``rst_car_n`` alone gives
       an occupancy of 196, every write drops, and stale entries go out for
       1.4 us.
     - serious
     - One reset per queue, asserted while either reset is and registered
       on clk_q, which clears both pointers on one edge.
     - ``+test=reset_car`` and ``+test=reset_q`` in mid-traffic, with a
       transfer in the first cycle after release, and
       ``+test=reset_car_stale``, which checks every entry sent after
       ``rst_car_n`` alone once the pointers have wrapped (F1).
   * - R7
     - A rate change from 0x7FFF_F000 to 0x8000_1000 whose bit 31 crosses a
       cycle early steps the NCO by about 2\ :sup:`31` and slips a symbol.
       ``presetn`` alone zeroes every lane's configuration in traffic. A
       disabled lane left in a group stalls it until the earliest member's
       queue overflows.
     - serious
     - pclk staging registers, one synchronized commit, and clk_car shadows
       loaded on one edge and cleared by ``rst_car_n`` only. A disabled lane
       leaves its group in hardware.
     - ``+test=config`` and ``+test=reset_apb``.
   * - R8
     - ``rst_div_n`` went straight to the divider counter, so a release in
       its setup window could put a runt pulse on clk_car, and a raw reset
       may enter only a synchronizer.
     - serious
     - ``rst_div_n`` is synchronous to clk_s and timed as an input, released
       by the chip's clock controller on one edge for every block and the
       demapper. The counter drives only gate enables.
     - ``+test=reset_div``. Sign-off ``crossings`` and ``slack`` (top-11,
       release-1).
   * - R9
     - M6 runs east to west, but the top used M6 beside the lanes at the
       band heights, so the lanes' reserved bands could not be reached by
       the converter buses.
     - serious
     - Four full-width M6 blockages across the top, over the SRAMs too,
       with no top M6 in them. The integration notes give their
       coordinates.
     - Layout targets script on the routed layouts: the lane's band holds
       263 of 789 M6 tracks with no wire, via or pin in it (lane-07), and the
       top's four corridors hold no M6 shape or pin (release-1, as in
       top-10 and top-11). CI floorplan check. Run top-06 had left one
       signal wire in a corridor (S2).
   * - R10
     - 21,000 cells at 0.11 um\ :sup:`2` and 54% give 82.7 x 51.7 um, not
       the 86.4 x 54.0 um planned, and 0.11 um\ :sup:`2` is too small for
       ASAP7 with 15 to 20% scan flip-flops of 0.36 um\ :sup:`2`.
     - serious
     - 0.15 um\ :sup:`2` a cell, a lane of about 97 x 60 um and a top of
       about 190 x 300 um. The outline limit is set from the routed area at
       RTL freeze.
     - Lane outline and utilization in the floorplan check, the first
       placement's run record (lane-02), and the layout targets script on
       the routed lane (lane-07: 80.784 x 50.490 um at 1.6:1, 55.98%
       utilization).
   * - R11
     - The stream is timed on clk_q, but nothing tells the demapper which
       clk_s edge starts a clk_q cycle.
     - serious
     - The common synchronous release of ``rst_div_n`` sets the phase in
       every block and the demapper, and the stream budget counts from the
       mean clk_q arrival.
     - Integration notes, section "Clocks and phase". Sign-off ``sdc`` and
       ``slack`` (top-11, release-1).
   * - R12
     - The SRAM's pins are on its west long edge, so R90 would point them
       north, away from the logic.
     - minor
     - SRAMs in R0, flush with the east core edge.
     - CI floorplan check of macro orientation.
   * - R13
     - Mirroring alternate lanes (MX) keeps ``ch_`` west but moves ``cfg_``
       and ``sts_`` to the south edge.
     - minor
     - All four lanes in R0.
     - CI floorplan check of pin sides.
   * - R14
     - The two latencies were counted from different points, and the round
       trip left out the loop filter.
     - minor
     - Both counted from the interpolant register to the mu register, with
       limits of 8 and 12 and specified values of 6 and 11.
     - The model's self-test (6 and 11 cycles, register by register) and
       the lane's unit test (6 cycles), which is run by hand and not in CI.
   * - R15
     - With a two-cycle exception into the lanes, a DFT output reset on an
       edge that is not a clk_car edge changes ``ch_`` 909 ps before
       capture.
     - minor
     - No exception. The path is timed at one clk_s period, and the load
       enable is decoded from the counter.
     - Sign-off ``slack`` and ``exceptions`` (top-11, release-1).
       ``+test=reset_s``.
   * - R16
     - A lane joining or leaving a group steps its rate.
     - minor
     - A group that forms is seeded from its first member, and a leaving
       lane keeps the group's estimate as its integral.
     - ``+test=config``, lanes leaving and joining with lock kept.
   * - R17
     - ``rst_q_n`` alone drops ``m_axis_tvalid`` in the middle of a
       handshake.
     - minor
     - ``rst_q_n`` is the stream's reset and the demapper's stream input
       shares it.
     - ``+test=reset_q``. Integration notes, section "Resets".
   * - R18
     - Changing ``test_mode`` glitches every clock root.
     - minor
     - All resets are asserted across the change.
     - Scan shift script on both levels' final netlists, entering and
       leaving shift under reset (lane-07 with 4 chains, top-11, and
       release-1 with 16 chains at the top).
       ``+test=reset_all``, which enters and leaves test mode under reset
       and runs traffic on scan_clk.
   * - R19
     - Delaying only the registers that launch into the lanes opens about
       300 ps of skew inside ``ins_dft4`` and needs hundreds of hold
       buffers.
     - minor
     - The whole clk_s domain is balanced into the 550 to 600 ps window.
     - Insertion and skew script at SS and FF (top-11). The trees came out
       shorter than the window (339.2 to 469.2 ps at SS against 550 to
       600 ps) and are balanced to one another.
   * - R20
     - Under the M6 band the horizontal routing capacity is about a quarter
       lower.
     - minor
     - Multipliers and the mu fan-out placed mainly in the lane's north and
       south thirds.
     - Congestion maps at global route, ``runs/images/lane_congestion.png``
       (lane-07) and ``runs/images/top_congestion.png`` (top-18), with the
       excerpts ``runs/lane-07/congestion.txt``, ``runs/top-11/congestion.txt``,
       ``runs/top-13/congestion.txt`` and ``runs/top-18/congestion.txt`` (no
       overflow in any). In the lane's band rows M2 is 73.3%
       used and M4 33.5%, against 63.0 to 66.0% and 32.3 to 38.6% north and
       south of the band (withheld tracks counted as used), and no gcell is
       over capacity.
   * - R21
     - The IR split gave the lane more drop than its short straps need and
       the top less than its path from the bumps needs.
     - minor
     - 0.75% in the lane and 2.25% in the top, later 0.6% and 2.4%, the
       split that the limits carry.
     - Sign-off ``ir`` at each level. The lane passes in lane-07 and
       release-1, the top in top-11 and release-1 (1.60% VDD and 1.57% VSS
       against 2.4%). Run top-06 had failed at 7.58% (S1).
   * - R22
     - The statement of work counts placed cells, and repair adds 8 to 24%
       after synthesis, so sizing from synthesis undershoots.
     - minor
     - ``TAPS`` is set from the first placement's count.
     - The first placements' run records (lane-02, and top-01 with top-02),
       top-03, which set ``TAPS`` to 8, and the plan's sizing table.
   * - C1
     - With a toggle-based commit, ``presetn`` alone returns the pclk
       toggle to 0, which the clk_car side takes as a commit of cleared
       words. ``rst_car_n`` alone can swallow a toggle in flight, so a
       configuration is lost.
     - serious
     - Four-phase request and acknowledge, with the shadows loaded only on
       the request's rise. ``presetn`` clears the request two pclk cycles
       before the words.
     - ``+test=reset_apb`` (``presetn`` in each pclk cycle of a handshake),
       ``+test=reset_car`` (commit across the reset), ``+test=reset_all``.
   * - C2
     - Sequence counts restarted only at reset. A lane joining a running
       group starts at count 0 while the other members are far ahead, so
       its positions never match and the group never releases.
     - serious
     - A membership change restarts every member's queue, pairing and
       count on one clk_q edge.
     - ``+test=config``, lanes leaving and joining a running group.
   * - C3
     - ``rst_q_n`` alone restarting the counts. The members' symbol strobes
       fall in different cycles, so after the restart one member's count
       can be one off against its hold-back, and the group is delivered one
       symbol apart with no error.
     - serious
     - Sequence counts and pair phase run on through ``rst_q_n`` alone, and
       only pointers and entries clear. Release rule 5 lines the group up
       again.
     - ``+test=reset_q`` with a bonded group, exact symbols after the
       reset.
   * - C4
     - The group integrator had to be seeded from a member's integral, but
       no lane port carried it.
     - minor
     - The lane's ``ted_int`` port. The group estimate is seeded only when a
       group forms and is unchanged when a lane joins.
     - ``+test=config``, a group formed again in traffic with lock kept.

   * - S1
     - The top's static drop reached 7.58% at the SRAMs. Each bump fed one
       M9 strap, and an SRAM's rails met two 0.12 um M5 straps.
     - serious
     - M8 and M9 at 5.4 um, feed points on every strap of a pad's rail
       under the pad, and a macro grid of M5 to M7 over each SRAM (run
       grid-01). The bump pattern is unchanged.
     - Sign-off ``ir``: 1.56% VDD and 1.55% VSS (top-08), 1.60% and 1.57%
       (top-11, release-1), and the own estimate of grid-01. Sign-off
       ``drc`` on the redrawn GDS (top-08, top-11, release-1).
   * - S2
     - A lane east pin inside the band's rows let the top route one wire on
       M6 inside a corridor.
     - serious
     - The lane's side pins lie below and above the band.
     - Layout targets of lane-07 (no side pin in the band) and of top-10,
       top-11 and release-1 (all four corridors free; top-08 had left one
       wire in u_lane1's corridor at a router short, not at a lane pin).
   * - S3
     - Top chains that ended on the lanes' ``scan_in`` pins changed those
       pins' drivers, so equivalence and the RTL comparison failed there.
     - serious
     - Each chain runs from its ``scan_in`` port through the lane's chain
       and then the top's flops.
     - Sign-off ``equiv`` and ``rtl``, scan shift run (top-08, top-11,
       release-1).
   * - S4
     - The stitching moved a ``scan_out`` port off its output buffer, and
       the written netlist then tied the buffer to the chain's end.
     - serious
     - Such a port is reached through its buffer's input.
     - Scan shift run of top-08 (it failed on the database of top-07).
   * - S5
     - ``test_mode`` reached the clock gates at 0.43 ns of slew, because the
       second port buffer went in ahead of the first and the net ran from
       the pin to the loads twice.
     - minor
     - Port buffers created in pin-to-load order, and a buffer beside the
       loads.
     - Sign-off ``electrical`` (top-08): no ``test_mode`` pin over the
       limit. It passes in top-11 and release-1.
   * - S6
     - In shift mode scan_clk reached the pclk registers 150 ps before the
       others, so shift hold failed by 164 ps between the two roots.
     - serious
     - The pclk tree is balanced below its root mux against the clk_s tree
       below its own.
     - Shift insertion report of ``scripts/flat_timing.sh``: the domains'
       means within 35 ps (top-08), 45 ps (top-10) and 44.9 ps at SS
       (top-11). Sign-off ``slack`` in shift met at SS, TT and FF on top-10,
       top-11 and release-1 (S12, S14).
   * - S7
     - Hold was repaired at the fast corner in the functional mode only, so
       the typical corner and shift were never repaired, and the 20 ps
       margin on every shift path made 2,933 of 3,143 hold buffers.
     - serious
     - One hold session for each corner and mode, 10 ps on scan inputs and
       40 ps on SRAM pins, and the scan inputs again after global routing.
     - Sign-off ``slack`` at SS, TT and FF in both modes, met on top-10,
       top-11 and release-1 (2,895 hold buffers with the sessions on the
       global routes, S14).
   * - S8
     - A false path on ``scan_in`` left the shift paths it fed unbounded in
       the functional mode, and ``scan_en`` was a constant in both modes.
     - minor
     - ``scan_in`` is timed as a lane input, ``scan_out`` bounded, and
       ``scan_en`` timed against scan_clk in shift.
     - Sign-off ``constrained`` and ``sdc`` (top-08, top-11, release-1).
   * - S9
     - After an odd lowering of a hold-back in traffic, the queue write side
       paired a symbol with an older one, so one symbol went out twice, and
       no entry carried the drop flag after a lowering.
     - serious
     - An odd symbol pairs only with a directly preceding even one, and the
       entry after passed-over positions carries the drop flag (RTL
       836e71b).
     - ``+test=holdback`` and ``+test=reset_all``, model self-test.
   * - S10
     - The lane's channel inputs have a window of about 140 ps between their
       slowest and fastest path, so their setup and hold margins stay at 3
       to 5 ps.
     - minor
     - None in the lane: the window follows from the interface's budget.
       The top's hold sessions keep 20 ps at the lane pins.
     - Lane sign-off (lane-07, release-1), flat timing of the top
       (top-11). Open as a weakness.
   * - S11
     - A lane reads locked on an empty channel, because lock counts quiet
       detector outputs only.
     - minor
     - Release 1.2: a symbol must reach the presence floor for an output to
       count (L1 to L7).
     - Top bench ``lock_empty`` and ``lock_noise``, lane runs of the
       ``empty`` and ``noise`` cases.

   * - S12
     - The kit's clock gates carry a condition on their clock arc under
       which the timer passes no rising edge once SE is held at 1. In the
       shift mode ``test_mode`` holds every gate's SE at 1, so the flow's
       sessions never timed the registers behind the gates in shift, while
       sign-off did: top-08's shift hold misses (-30.5 ps at FF) were paths
       that no repair had seen.
     - serious
     - The hold sessions and the ECO read the sequential libraries from a
       copy without that condition (``flow/lib/liberty.tcl``).
     - On top-08's routed layout the flow's session reads -30.53 ps at FF,
       as sign-off did; hold sessions of top-09 and later.
   * - S13
     - The hold sessions read the database without the flow's don't-use
       list, so 1,140 of top-08's 1,245 hold buffers were HB4xp67, too
       weak for some of their wires (0.34 ns of slew at SS).
     - minor
     - The sessions set the don't-use list (``flow/lib/session.tcl``).
     - Sign-off ``electrical`` of top-09 and later.
   * - S14
     - The tree's hold sessions time clock wires on M5, and the global
       router put a long clk_q branch on lower layers: 84 ps of wire to one
       leaf, and shift hold at -57 ps on 90 endpoints after global routing
       where the sessions had left 20 ps (top-09).
     - serious
     - Hold is repaired again on the global routes, one session for each
       corner and mode (``flow/top/grt_hold.tcl``), and the last misses on
       the routed layout by a threshold-voltage ECO (``flow/top/eco.tcl``).
     - Sign-off ``slack`` of top-10, top-11 and release-1, met in both
       modes at SS, TT and FF. The flat timing's one miss on top-10 is S16.
   * - S15
     - The scan chains ended on top flops without reset, so ``scan_out``
       stayed unknown after reset in the four-state run of the netlist
       (top-08).
     - minor
     - A chain ends on a flop that the reset clears; a stripe without one
       takes the nearest of its clock from another chain. The one-flop
       chain of ``u_clkgen.clk_s_on`` keeps it, since its clock has no
       other flop; that flop loads ``~test_mode`` on every clock.
     - Four-state reset run of the final netlist (``make checks``), top-09
       and later.
   * - S16
     - The ECO times the lanes by their Liberty views, which read the
       lanes' boundary 4 to 6 ps better than flat timing of their netlists.
       It kept 10 ps on paths that leave a lane but could only slow data
       cells, and a shift path from ``u_lane1`` into
       ``u_apb.u_status_sync.meta[1]`` had none left: -3.8 ps at FF flat
       (top-10).
     - minor
     - A miss with no slower data cell left takes its capture leaf buffer,
       then the buffer above it, in a faster threshold voltage, judged by
       shortfall against its own margin (``flow/top/eco.tcl``, 34a3dc1).
     - Flat timing of top-11 and release-1 (``scripts/flat_timing.sh``):
       +1.9 ps on that path; sign-off ``slack`` met.

   * - L1
     - A gap in ``smp_valid``, or a sample stream that stops, left
       ``sts_lock`` at 1: no detector output arrives in a gap, and the
       counter changed only on one.
     - serious
     - The score clears on every edge on which the capture register's valid
       is 0.
     - Lane bench ``+test=score`` and the lane runs of ``singles`` (gap at
       input sample 440); model self-test.
   * - L2
     - One symbol below the floor cleared the counter: a 32APSK carrier at
       240 per rail has its inner ring at 58 per rail, so one symbol in
       eight cleared lock, and a QPSK carrier without a matched filter lost
       lock on its rare low symbols.
     - serious
     - Lock score: +1 on a quiet output at the floor, -4 on a quiet output
       below it, saturating at 63; lock at 32 or more.
     - Lane bench ``+test=score`` and ``+test=floor``; model self-test (one
       symbol in eight below the floor keeps lock).
   * - L3
     - The floor is a level test. Leakage of neighbours at 300 per rail and
       more (0.27 A per rail through the bank's channel overlap), or noise of
       250 rms per rail at the input, passes it on most symbols while the
       detector stays quiet, so an empty channel can read locked, and a
       carrier that fades into such noise keeps lock.
     - serious
     - None in release 1.2: a test of timing content needs registers. The
       plan and the integration notes say that ``sts_lock`` means a quiet
       detector with a signal above the floor, and give the neighbour and
       noise levels.
     - Model studies in ``runs/release-1.2/lock_expectations.rst``. Open as
       a weakness.
   * - L4
     - The edge on which the counter reads the symbol register was not
       stated, and a register added between E and the counter would pair E
       with the next symbol.
     - minor
     - The plan states the edge (c+3, with P and I) and forbids such a
       register unless the symbol is delayed with it.
     - Lane bench, every output against the model in every cycle.
   * - L5
     - Lock figures had no origin, and the lock levels and the rate range
       behind them were not given.
     - minor
     - Origins, levels (768, 1024 and 30000 in the cases) and the range
       stated.
     - Case texts in ``tests/cases``.
   * - L6
     - A one-sample gap at an odd input index never clears the score, since
       ``ch_valid`` of output m is the valid of x[2m] alone.
     - minor
     - The plan states the parity rule.
     - Top bench ``lock_gap`` (one-sample gaps at an odd and an even input
       index); ``model/lock_study.py parity``.
   * - L7
     - The plan said lock clears after ``rst_div_n`` without naming the
       mechanism.
     - minor
     - The plan names it: the bank and the DFT output register are held in
       reset, the lane captures ``ch_valid`` = 0 after the release and the
       score clears on E4.
     - Top bench ``lock_gap`` (a ``rst_div_n`` pulse at its minimum length).
   * - A1
     - With two single lanes and a bonded pair (950 Msym/s), lane 0's queue
       filled and dropped one entry in five: a one-entry beat waited while
       the output register was taken, and rule 3 let the pair go first, so
       the single lane was read only beside the other. A single lane beside
       a pair, or a group of three alone, was carried only up to about 180
       Mbaud a lane.
     - serious
     - A one-entry beat is sent like a full one (interface document, rule 3
       of "Release and arbitration"), made on the routed top as part of the
       release 1.2 ECO.
     - Top bench ``lock_noise``; ``runs/release-1.2/arbiter.rst``.
   * - G1
     - At 1,200 MHz the top's 33% of the clk_car period (550 ps) left the
       lane 1,066 ps on its ``cfg_`` inputs, while release 1.2's lane takes
       1,099.9 ps on its worst one (``cfg_rate`` through the interval sum
       into ``W``): -33.9 ps, and -48.9 ps after the flow's 15 ps boundary
       margin. The top used at most about 445 ps of its 550.
     - serious
     - The lane inputs driven by the top's clk_car and clk_q registers keep
       a fixed 480 ps for the top at both grades. The lane keeps 1,283 ps at
       1,100 MHz and 1,136 ps at 1,200 MHz, +183.1 and +36.1 ps on release
       1.2's delays (+21.1 ps after the margin), and is built against the
       1,200 MHz figure.
     - grade-01 for the top's side: the worst flat ``cfg_`` path reads
       +401.3 ps at 1,100 MHz and +254.3 ps at 1,200 MHz, and the top takes
       about 260 ps of its 480. lane-10, rebuilt identically in
       release-1.3-01, for the lane's side: SIGNOFF PASS at both grades
       with +16.7 ps of setup at SS.
   * - G2
     - Paths captured by clk_q lose 294 ps at the grade and the reset
       bounds 76 to 304 ps, but the plan gave no release 1.2 slack for the
       clk_q paths, ``m_axis_`` or the bounds, so its claim that the
       tightest paths read +70 to +80 ps did not follow.
     - serious
     - The Crossings table gives the worst setup of every class, port
       group and bound at both grades on release 1.2's delays and names the
       tightest. Paths through an SRAM are marked as estimates, since its
       model is typical only.
     - grade-01: all positive at 1,200 MHz, the tightest +70.7 ps (clk_q
       into ``u_bond.group[0].s[15]``), +78.7 ps (``rst_div_n``), +86.5 ps
       (``smp_``) and +196.1 ps (clk_car to clk_car). clk_q to clk_q reads
       +768.4 ps, ``m_axis_`` out +1,202.3 ps, and the ``rst_q_n`` and
       ``rst_car_n`` bounds +3,253.1 and +1,625.5 ps.
   * - G3
     - The skew limits named clk_s to clk_car at the lane inputs and
       clk_car to clk_q at the queues only. clk_car to clk_s and clk_q to
       clk_car into ``ins_bond``, the grade's tightest crossing, had no
       stated limit.
     - serious
     - The plan states the limit as the specification does: 100 ps for
       every clk_s/clk_car and clk_car/clk_q register pair, SRAM clock pins
       included, in both directions and wherever the registers sit.
     - Plan, section "Insertion and skew". The insertion and skew script
       reports every class (top-19 at SS: 38.8, 40.9, 48.9 and 69.8 ps, no
       clk_s/clk_q pair). The grade's own figures are G4's.
   * - G4
     - The plan both balanced the clk_s domain into 550 to 600 ps and
       reported release 1.2's at 403.1 to 423.2 ps. The lane input path's
       derate of about 30 ps held only for the shallow trees (47 to 51 ps
       at the budget's depth), and the table charged no skew.
     - serious
     - 550 to 600 ps is the budget's ceiling. The flow targets the latest
       estimated mean of the three gated domains, with the lanes within
       15 ps of the top's clk_car registers. The lane input path charges
       release 1.2's skew (about 40 ps) and derate (about 25 ps), leaving
       about 700 and 630 ps for the wire, and about 625 and 555 ps at the
       ceiling.
     - grade-01 (worst ``ch_`` path: clocks at 405.6 and 366.2 ps, 25.2 ps
       of derate) and top-19's insertion and skew report (38.8 ps).
       release-1.3-01 at SS: clk_s 435.4 to 455.8 ps, the top's clk_car
       446.5 to 469.7 ps, the lanes' clk_car means within 7.2 ps of the
       top's, crossing skews 15.0 to 53.6 ps.
   * - G5
     - The plan's lane was still the first estimate, 97 x 60 um
       (5,820 um\ :sup:`2`), 38% over the specification's die goal of
       4,215 um\ :sup:`2`, and the M6 band, the top's lane column and the
       lane's IR reason were derived from it.
     - minor
     - The frozen outline of 80.784 x 50.490 um (4,078.8 um\ :sup:`2`),
       with the band at 16.800 um (263 of 789 tracks) and the lane column
       at 233.7 um of a 257.850 um die. 97 x 60 um is kept as the first
       estimate.
     - Plan, sections "Lane partition", "Top level" and "Power" (lane-05,
       lane-08, top-19).
   * - G6
     - The 28-cycle stall was said to keep 3 cycles (1.4 entries) for the
       release and read pipeline. It keeps 30.8 - 28 = 2.8 cycles
       (1.27 entries), and a pipeline of 3 full cycles would allow 27.
     - minor
     - The plan states 2.8 cycles and 1.27 entries. The 28 cycles stand.
     - Plan, section "Queue sizing". ``+test=stall`` (28 cycles at full
       skew, no drop).
   * - G7
     - At 272.7 Mbaud the 225 symbols of skew last 0.825 us, short of the
       statement of work's about 0.9 us, which holds up to 250 Mbaud.
     - minor
     - The plan and the interface document give the skew by rate: 0.9 us
       up to 250 Mbaud, 0.825 us at 272.7 Mbaud.
     - Plan, section "Capacity and queues". Interface document, section
       "Queues".
   * - G8
     - The lane's 0.7% IR share at 1,200 MHz never binds. Its 0.6% at
       1,100 MHz is 0.655% at the grade, so 0.045% of the 3% is unused, and
       the lane's drop grows with the clock no more than the top's does.
     - minor
     - The plan gives each level's binding grade and the lane's effective
       limit of 0.655% at the grade. The specification's limits stand.
     - Plan, section "Power and IR drop". release-1.3-01 at 1,200 MHz:
       lane 0.51%, top 1.69%.
   * - G9
     - The top's ceiling of 36,000 cells was said to be twice the
       estimate. It is 1.16 times the corrected 31,000 and 1.11 times
       top-19's 32,431 placed cells, and the grade synthesizes the top at
       833 ps.
     - minor
     - The plan states the real margin, and the grade's first top
       synthesis is checked against the ceiling before placement. The
       ceiling is the specification's.
     - Plan, section "Sizing". The grade's top synthesizes to 31,987 cells
       (top-20) and 31,979 (release-1.3-01), and places 32,067.
   * - S17
     - The grade's first lane (lane-09) kept the lane's 154 ps on the
       channel inputs and read +2.9 ps of setup at SS, while nine channel
       inputs missed hold at FF by up to 1.8 ps (``ch_i[5]`` into
       ``c_i[5]``). The capture registers see clk_car 18 ps after the
       register that the input delay refers to, and the hold buffers had
       no room under the setup bound.
     - serious
     - The lane keeps 170 ps of the channel path at both grades, and the
       top 684 ps at 1,100 MHz and 613 ps at 1,200 MHz, of which it used
       about 312 ps in release 1.2 (grade-01).
     - lane-10, the lane rebuilt with 170 ps, in its sign-off at both
       grades.
   * - S18
     - A pclk branch split along the longer side of its box left
       ``clkbuf_leaf_10_pclk_root`` 62 um from the other leaves of its half
       (top-21). Its branch wire read 60 ps at FF routed against 40 ps
       estimated, and the scan link into ``u_apb.lock_word[16]`` lost
       32 ps of hold from the global routes; the hold ECO ran out of moves
       at -1.3 ps.
     - serious
     - The split takes the cut whose halves have the shorter star wire, and
       the hold ECO may also slow the launching register's leaf buffer and
       the buffer above it (``flow/top/balance.tcl``, ``flow/top/eco.tcl``,
       604f71e and aa4402e).
     - release-1.3-01: hold at FF +6.9 ps at sign-off and +6.3 ps flat in
       both modes; on top-21's own database the ECO's fast session ends at
       +4.0 ps.
   * - S19
     - The tree builder clustered ``u_bond.valid[1]`` 60.8 um from its leaf
       buffer, and sign-off's clock slew at TT read 67.3 ps at its clock pin
       against 60 ps (release-1.3-01, both grades).
     - serious
     - A register more than 45 um from its leaf buffer moves to the nearest
       leaf buffer below the same clock root (``flow/top/balance.tcl``,
       5d42b5e).
     - Sign-off ``clocks`` of top-22 at both grades: the worst clock slew
       at TT is 30.3 ps.
   * - F1
     - ``rst_car_n`` alone in traffic, after lane 2 has written 222 entries
       since its queue was emptied. The write pointer clears on the next
       clk_car edge and the read pointer on the queue reset's clk_q edge.
       In between the read side sees an occupancy of 34 and sends SRAM row
       94 again, or rows never written, as entries with plausible
       positions.
     - serious
     - The write pointer and its flags clear only through the queue reset,
       on the edge that clears the read side. Count, pairing and last
       position keep ``rst_car_n``.
     - ``+test=reset_car_stale``
   * - F2
     - A commit in flight when ``rst_div_n`` stops the divided clocks, and
       ``presetn`` asserted during the stop. The clk_q side's request
       synchronizer keeps the sampled request, and on the first clk_q edges
       after the clocks return the shadows load the cleared words. Every
       lane is disabled until software commits again.
     - serious
     - ``q_resume``, a clk_s register high up to the first clk_q edge after
       the divider restarts. That edge empties the request synchronizer and
       its third stage, keeps the acknowledge and loads nothing, so the
       request is sampled again from pclk.
     - ``+test=commit_stop``
   * - F3
     - A beat presented with ``m_axis_tready`` low when ``rst_q_n`` is
       asserted. ``m_axis_tvalid`` stays high up to the next clk_q edge,
       and with ``m_axis_tready`` high that edge completes a handshake in
       reset.
     - moderate
     - ``m_axis_tvalid`` is gated by the stream reset's synchronizer output,
       which asserts at once. The path from ``rst_q_n`` to
       ``m_axis_tvalid`` runs through a clear arc, which the sign-off's
       timing leaves out. The project's flat timing times it against the
       port bound of ``rst_q_n``.
     - ``+test=tvalid_reset``
   * - F4
     - A commit that restarts a group of three in the clk_q cycle after the
       lower two members' beat. The third member's beat is still due, its
       entry is gone, and the cycle passes without a beat although a single
       lane's entry is releasable.
     - minor
     - A group's third beat is not due in the cycle in which a restart
       empties the group, so the cycle goes to the other requests.
     - ``+test=triple_restart``
   * - F5
     - ``rst_div_n`` at its minimum between the shadows' load and the pclk
       side's drop of the request. After F2's emptying edge the
       acknowledge follows the empty synchronizer and falls, the request
       is sampled again and the shadows load a second time. ``COMMIT``
       reads busy again after reading idle, and with ``rst_car_n``
       asserted alongside the stop the cleared configuration is loaded
       again at its release.
     - serious
     - The acknowledge keeps its value and the load stays closed until
       the synchronizer's third stage holds a sample of the request taken
       after the emptying edge, three clk_q edges later.
     - ``+test=commit_div_sweep``

A later change to the architecture is read the same way and adds its rows
here.
