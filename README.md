# Insolation-STR

Insolation-STR is the bonded-carrier channelizer and symbol timing recovery
block of a DVB-S2X gateway demodulator, in ASAP7 at 1.1 GHz, with a 1.2 GHz
speed grade from release 1.3. It splits one
1.1 GS/s complex sample stream into four 275 MHz channels with a
2x-oversampled polyphase filter bank and a four-point DFT, recovers the
symbol timing of each channel's carrier in one of four copies of a hardened
lane (cubic Farrow interpolator, Gardner detector, PI loop filter, NCO),
shares a rate estimate between bonded carriers, and queues the symbols in
four two-clock SRAMs from which a round-robin arbiter fills one 96-bit
AXI4-Stream at four symbols per clk_q cycle. The top level is `ins_top`, the
lane `ins_lane` (instances `u_lane0` to `u_lane3`).

![Top level routed, run top-23, the layout that release-1.3-02 rebuilt exactly (1,200 MHz layout, signed off at 1,100 and 1,200 MHz)](runs/images/top_route_23.png)

**Status: release 1.3 (commit d80835d) is the signed-off release. Its
release run, release-1.3-02, is `make signoff` in a fresh clone with an
empty HOME. It rebuilt both levels from the RTL at 1,200 MHz in 1 h 52 min
and passed all 14 steps, with SIGNOFF PASS in all four configurations
(lanes 26 passed, tops 28 passed; `lock` and `record` not applicable there)
and every project check. In the same clone, `signoff run --release`
passes in all four configurations (lanes 27 passed, tops 29 passed) and
`make handoff` passes with 37 files (`runs/release-1.3-02.rst`). Release
1.3 mends four faults of release 1.2's top (review rows F1 to F4) and one of
the first mend of F2 (review row F5). Release 1.2 (57ef0ba) still carries
F1 to F4.**
The release run's layouts are top-23's: their netlists, DEF and SPEF match
after the date lines, and so does every figure. The figures below are
release-1.3-02's (commit d80835d: RTL of c4ccb96, flow and constraints of
6976475), which equal top-23's, unless a row names another run. The later
commits add checks and documents only.

## Targets at both grades (run release-1.3-02)

| Target | Limit | 1,100 MHz | 1,200 MHz |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 26 passed | PASS, 26 passed |
| Top sign-off | SIGNOFF PASS | PASS, 28 passed | PASS, 28 passed |
| `signoff run --release` | SIGNOFF PASS in all four configurations | PASS: lane 27 passed, top 29 passed (`lock` not applicable in the clone) | PASS: lane 27 passed, top 29 passed |
| Lane setup at SS / hold at FF | >= 0 | +16.7 / +6.3 ps | +16.7 / +6.3 ps |
| Top setup at SS, func / shift | >= 0 | +173.3 / +2,592.0 ps | +102.3 / +2,592.0 ps |
| Top setup at TT and FF, func | >= 0 | +271.2, +321.1 ps | +197.2, +247.1 ps |
| Top hold, func, SS / TT / FF | >= 0; at FF at least +3.2 func, +1.9 shift | +25.0 / +15.2 / +6.4 ps | the same |
| Top hold, shift, SS / TT / FF | >= 0; at FF at least +1.9 | +25.0 / +15.2 / +3.8 ps | the same |
| Flat hold at FF, both levels together | at least +3.2 func, +1.9 shift | +6.3 ps func, +2.6 ps shift | +6.3 ps func, +2.6 ps shift |
| Crossing classes, SS and FF, flat | none negative or unconstrained | all met | all met |
| Insertion at SS, flat: clk_s / clk_car, clk_q | at most 600 / 710 ps | 387.2 / 398.3, 406.1 ps | 387.2 / 398.3, 406.1 ps |
| Skew in each lane's clk_car / at crossings | at most 80 / 100 ps | 14.9 / 58.4 ps | 14.9 / 58.4 ps |
| Slew at every pin, flat, SS | library limit | worst margin 38.4 ps (281.6 ps at `u_lane3/input39/A`) | the same |
| Clock slew at TT (sign-off `clocks`) | at most 60 ps | 32.9 ps | 32.9 ps |
| IR drop, lane / top | 0.6% / 2.4% at 1,100; 0.7% / 2.3% at 1,200 | 0.47% / 1.63% | 0.51% / 1.77% |
| Power, lane / top | reported; top within 3% of 58.44 mW at 1,100 | 4.36 / 58.52 mW (+0.1%) | 4.73 / 63.75 mW |
| Top cell area | within 3% of 4,803.2 um2 | 4,791.4 um2 (-0.2%) | the same layout |
| Lane cell area | within 3% of 2,133.0 um2 | 2,146.9 um2 (+0.7%) | the same layout |
| Hold buffers at the top | at most 1,000 | 552 (release 1.2: 613) | the same layout |
| SLVT share | at most 28% of cells | lane 20.0%, top 6.93% | the same layouts |
| M6 band, channels, corridors, routing layers | as the plan | pass (`scripts/layout_targets.tcl`) | the same layouts |
| Scan shift, four-state reset | every chain; no control output unknown | pass | pass |
| Throughput | 4 symbols per clk_q cycle | 4.0 (1.1 Gsym/s) | 4.0 (1.2 Gsym/s) |
| Clock insertion against its estimate, SS, mean | within 10 ps after the tree and at global route | release-1.3-01: after the tree -4.7 to +3.6 ps (met on the mean; latest pclk register +24.8); at global route -29.3 to -48.1 ps (missed); not measured on top-23 | the same layout |
| Long nets' slew against the estimate | within 10% | release-1.3-01: 147 of 289 nets at global route, 63 of 283 after the tree (missed); not measured on top-23 | the same layout |
| Clean `make signoff` | at most 5 h | release-1.3-02 (d80835d): 1 h 52 min (5,036 s of stages, 1,691 s for the rest, mostly `scripts/signoff.sh`) | the same run |

The lane's sign-off figures are lane-10's, and so is its SLVT share.
Figures resting on the SRAM use its typical-only Liberty and are
estimates. The estimate rows are `runs/release-1.3-01/rc_compare.txt`.
The release run's record is `runs/release-1.3-02.rst`, with its reports in
`runs/release-1.3-02/`. The record of top-23, the same layouts built in
the working tree, is `runs/top-23.rst`, and top-22's (`runs/top-22.rst`)
holds the lane's build there.

The throughput window begins two clk_q cycles after `m_axis_tready` rises
(the beats of the 3rd to the 258th clk_q edge at which it is high), so a
one-entry beat held through the pre-fill stall leaves before it and the
figure stays 4.0 (the 256 cycles counted from the rise carry 1,022
symbols, 3.99 per cycle).

## Release 1.3

Release 1.3 adds a 1,200 MHz speed grade for a 4.8 GS/s converter: clk_s at
1.2 GHz, clk_car at 600 MHz and clk_q at 300 MHz, uncertainties 3% of each
period (plan, "Speed grades"). One layout of each level is built at
1,200 MHz, from the RTL in one pass, and signed off at both grades: at
1,100 MHz against the specification's limits (`signoff/ins_lane.toml`,
`signoff/ins_top.toml`) and at 1,200 MHz against the grade's
(`signoff/ins_lane_1200.toml`, `signoff/ins_top_1200.toml`). The lane's
RTL, its bench and the cases are release 1.2's, and so are the outlines,
the pins and the pin order of both levels. The top's RTL mends four faults
of release 1.2 (review rows F1 to F4) and one of the first mend of F2
(review row F5), and its bench has a run for each.

What changed against release 1.2:
- the grade in the plan and the interface, with every period-based budget
  derived again, and review rows G1 to G9 from a reading of the grade's
  plan, S17 from the grade's first lane, S18 from top-21 and S19 from
  release-1.3-01;
- four faults at the top mended at their causes (ebdc589; review rows F1
  to F4): a queue's write pointer and flags clear only through the queue
  reset, so `rst_car_n` alone no longer sends rows sent before or never
  written; the clk_q side of the commit handshake forgets a request that it
  sampled before `rst_div_n` stopped the divided clocks (`q_resume`), so
  `presetn` held across a stop no longer loads cleared words;
  `m_axis_tvalid` is gated by the stream reset's synchronizer and falls
  when `rst_q_n` is asserted; a restart that empties a group of three no
  longer leaves its third beat due, so no cycle is lost. The top bench has
  the runs `reset_car_stale`, `commit_stop`, `tvalid_reset` and
  `triple_restart`, each failing on release 1.2's RTL and passing on the
  mended RTL at both grades;
- the first mend of the commit handshake at a stop mended in turn (c4ccb96;
  review row F5): after the emptying clk_q edge the acknowledge keeps its
  value and the load stays closed until the request synchronizer's third
  stage holds a fresh sample, so a 4-cycle `rst_div_n` between the load
  and the pclk side's drop of the request no longer loads the shadows a
  second time. The top bench's run `commit_div_sweep` stops the clocks at
  every clk_s edge of the handshake and fails on the RTL of 3ee06c0;
- one grade table (`constraints/ins_grade.tcl`) behind every functional
  SDC, picked by `INS_GRADE`, which the sign-off configurations set per
  mode and the flow exports; the shift constraints do not change with the
  grade;
- the lane's port budgets re-split for the grade: the lane keeps 170 ps of
  the channel path at both grades, and the inputs from the top's registers
  leave the top a fixed 480 ps (run grade-01);
- the one-pass flow: `make signoff` builds both levels from the RTL with no
  ECO chain (release 1.2's ECO scripts and patches are kept in `eco/`,
  outside the build and CI, and run at 57ef0ba) and stops on a
  detailed-router violation (`scripts/route_clean.sh`); a session that
  writes over a file that an earlier stage writes runs again when that file
  no longer holds its output (top-22);
- the top's global-route settings now reach its global route, and M7 has no
  capacity under the lanes' M6 bands beside the lane column (top-21);
- the wire RC of the estimates fitted on routed layouts
  (`flow/lib/layer_rc.tcl`, run rc-01) and the estimate table
  (`make rc-compare`);
- the top's tree: each branch net is cut where its halves' wire is
  shortest, and a register far from its leaf buffer moves to a nearer one
  (review rows S18, S19); the hold ECO may also slow a launching leaf
  buffer; the hold margins take the larger of release 1.2's and top-21's
  measured losses (plan, "Flow margins");
- four sign-off configurations on one layout, flat timing and the crossing
  report at both grades (`scripts/signoff.sh`), and the hand-off of both
  grades' SDC and crossing reports (`make handoff`).

Before and after, from sign-off's reports of release-1.2 and of top-23
(`runs/top-23/compare_top.txt`, `compare_lane.txt`, `flat_1100.txt`,
`flat_1200.txt`, `insertion_1200.txt`; release-1.3-01's figures are in
`runs/release-1.3-01.rst`):

| Figure | Release 1.2 (release-1.2) | top-23 at 1,100 MHz | top-23 at 1,200 MHz |
|---|---|---|---|
| placed cells, lane / top | 17,153 / 32,431 | 17,220 / 32,379 | the same layout |
| cell area, lane / top, um2 | 2,133.0 / 4,803.2 | 2,146.9 / 4,791.4 | the same layout |
| hold buffers at the top | 613 | 552 | the same layout |
| SLVT share, lane / top | 18.3% / 7.4% | 20.0% / 6.93% | the same layout |
| power, lane / top, mW | 4.32 / 58.44 | 4.36 / 58.52 | 4.73 / 63.75 |
| wire length, lane / top, um | 55,635 / 230,893 | 55,059 / 236,991 | the same layout |
| top setup func SS / TT / FF, ps | +152.7 / +256.9 / +312.8 | +173.3 / +271.2 / +321.1 | +102.3 / +197.2 / +247.1 |
| top hold func SS / TT / FF, ps | +23.3 / +12.0 / +5.5 | +25.0 / +15.2 / +6.4 | the same |
| top setup shift SS / TT / FF, ps | +2,189.0 / +2,896.9 / +3,223.4 | +2,592.0 / +3,129.9 / +3,398.5 | the same |
| top hold shift SS / TT / FF, ps | +18.8 / +12.0 / +5.5 | +25.0 / +15.2 / +3.8 | the same |
| lane setup SS / hold FF, func, ps | +4.8 / +2.9 | +16.7 / +6.3 | +16.7 / +6.3 |
| insertion at SS, flat, clk_s / clk_car / clk_q, ps | 423.2 / 441.9 / 428.5 | 387.2 / 398.3 / 406.1 | the same |
| lane clock skew, flat / worst crossing skew at SS, ps | 10.4 / 69.8 | 14.9 / 58.4 | the same |
| IR drop, lane / top | 0.51% / 1.60% | 0.47% / 1.63% | 0.51% / 1.77% |
| build time, `make signoff` | 18,118 s (with the ECO chain) | 6,727 s (release-1.3-02) | the same run |

The 1,200 MHz setup of release 1.2's own layouts was +70.7 ps flat at SS
(run grade-01); they have no sign-off at that grade. Release 1.2 stays
rebuildable: a checkout of 57ef0ba with `bash .ci/run`, `make signoff` and
`make handoff` rebuilds release 1.1's layouts from the project's history
and its ECOs on them; a checkout of 815e4eb does the same for release 1.1.

The runs of the job, in order: grade-01 (release 1.2's layouts timed at
1,200 MHz), lane-09 and lane-10 (the lane at the grade; lane-10 signed off
at both grades), top-20 (the detailed route did not converge; the
global-route settings had never reached the top's global route), top-21
(routed clean, one hold path 1.3 ps short at FF), rc-01 and rc-02 (the
estimate studies), release-1.3-01 (the first release run, one clock pin
over the TT slew limit), top-22 (the top with the tree fix and the
mended RTL, signed off at both grades) and top-23 (the commit handshake's
mend at a stop mended again, signed off at both grades) and
release-1.3-02 (the release run, which rebuilt top-23's layouts exactly and
passed). Their records are in `runs/`.

Release 1.3 is signed off by release-1.3-02. The estimate targets stay
missed at global route (see the open list).

## Release 1.2 targets and measured results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_symbols_per_q_cycle` | at least 4.0 | 4.0 | bench `+test=workload`, RTL |
| Throughput with single lanes beside a pair | two singles and a pair at 950 Msym/s, no entry lost | no entry lost (release 1.1: 72 of 1,000 dropped) | bench `+test=lock_noise` |
| Lock on an empty channel or below-floor noise | `sts_lock` stays 0 | 0 in every read (release 1.1: locked) | bench `lock_empty`, `lock_noise`; lane runs of `empty`, `noise` |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (29 passed, `frozen`, `equiv` and `record` included) | lane-08 |
| No start cell moved (ECO) | 0 moved; outline, pins, pin order kept | lane: 54 added, 0 moved, 123 nets rerouted; top: 7 added, 0 moved, 62 nets rerouted | lane-08, top-19 `frozen` |
| Lane setup slack, SS, clk_car 1,818 ps | >= 0 | +4.8 ps (lane-07: +5.0), at a channel input | lane-08 sign-off |
| Lane hold slack, FF | >= 0 | +2.9 ps func and shift (lane-07: +2.8) | lane-08 sign-off |
| Lane IR drop | at most 0.6% | 0.51% VDD, 0.50% VSS | lane-08 sign-off |
| Lane die area (goal) | at most 4,215 um2 | 4,078.8 um2 | lane-08 sign-off |
| Lane outline and utilization | 1.6:1 at 54% routed | 80.784 x 50.490 um (1.6:1) at 56.1% | lane-08, `scripts/layout_targets.tcl` |
| M6 reserved in the lane | a third of the horizontal tracks | 263 of 789 tracks, no wire and no side pin in the band | lane-08, `scripts/layout_targets.tcl` |
| SLVT share of each level | at most 28% of cells | lane 18.3%, top 7.4% | lane-08, top-19, `scripts/layout_targets.tcl` |
| Routing layers | lane up to M6, top up to M7 (supply M9) | as limited; sign-off `routing` passes at both levels | lane-08, top-19 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (31 passed, `frozen`, `equiv` and `record` included) | top-19 |
| Top setup slack, SS, every clock | >= 0 (release 1.2: at least +150 ps) | +152.7 ps (release 1.1: +152.5) | top-19 sign-off and flat |
| Top hold slack, every corner and mode | >= 0 (release 1.2: at least +3.2 func, +1.9 shift at FF) | +5.5 ps FF, +12.0 TT, +23.3 SS (func); +5.5 FF, +12.0 TT, +18.8 SS (shift) | top-19 sign-off |
| Top power and cell area | within 1% of release 1.1 (58.41 mW, 4,802.6 um2) | 58.44 mW (+0.05%), 4,803.2 um2 (+0.01%) | top-19 sign-off |
| Slew into a lane's pins | within the pin's limit (315 to 320 ps at SS) | worst 311.4 ps at `u_lane1/scan_in[1]` (limit 319.9); release 1.1: 369.0 ps at `u_lane1/scan_in[2]` | top-19 with lane-08's views; flat slew check |
| Slew at every pin, flat, SS, both modes | within the library limit | worst margin 6.4 ps (`_41138_/B`, 313.6 ps) | top-19 flat timing |
| Clock uncertainty (setup / hold) | clk_s 27 / 8, clk_car 55 / 8, clk_q 110 / 8, pclk and scan_clk 300 / 8 ps | set so in `constraints/`; sign-off `sdc` matches them | lane-08, top-19 |
| Port budgets | samples 410 ps in, queue stream 1,820 ps in and out, APB 4.0 ns, lane ports as in the plan | set so in `constraints/`; sign-off `sdc` matches them | lane-08, top-19 |
| Insertion through the hierarchy, SS | clk_s at most 600 ps, clk_car and clk_q at most 710 ps | clk_s 423.2, clk_car 441.9, clk_q 428.5 ps at most | top-19 flat (`scripts/clock_insertion.tcl`) |
| Skew within each domain of a lane | at most 80 ps | 10.4 ps in each lane | top-19 flat |
| Skew at crossings | at most 100 ps | clk_q to clk_car -69.8 ps, lane edge -61.6 ps, clk_car to clk_q 48.9 ps at SS | top-19 flat |
| Crossing slack, every class, both corners | none negative or unconstrained | all classes met at SS and FF | top-19 flat |
| Top IR drop | at most 2.4% | 1.60% VDD, 1.56% VSS | top-19 sign-off |
| Top routing, DRC and LVS | clean | no router violation, DRC and LVS pass | top-19 sign-off |
| Channels between lanes | at most 12 um | 10.566 um | top-19, `scripts/layout_targets.tcl` |
| Top M6 corridors | no M6 shape or pin | none in any of the four corridors | top-19, `scripts/layout_targets.tcl` |
| Hold buffers at the top | at most 1,000 (release 1.1) | 613 | top-19 |
| Cells, four lanes and top | about 102,000 | 101,043 placed (4 x 17,153 + 32,431, without tap and fill cells) | lane-08, top-19 |
| Loop latency, lane | at most 8 clk_car | 6 | model self-test, lane unit test |
| Loop latency, shared estimate | at most 12 clk_car | 11 | model self-test |
| Coverage | 90% lines and branches | top 99.8% / 98.4% by its own bench; lane 100% / 100% with its own bench | top-19 and lane-08 sign-off |
| Mutants | every one caught or argued | top 100% (default draw); lane 29 of 30, the survivor equivalent (`sym_i` bit 2 at the `>= 64` compare); at `--release`, without the extra benches, lane 28 of 30 and 17 of 20 in control logic | release-1.2 sign-off and `--release`, `runs/release-1.2/bench.rst` |
| Scan shift | every chain | lane 4 chains, top 16 chains, no mismatch | lane-08, top-19, `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | RTL and final netlist pass | top-19 with lane-08 |
| `make signoff` from a clean checkout | both levels SIGNOFF PASS, project checks pass | 10 of 10 steps, exit 0 in 18,118 s; layouts identical to lane-08 and top-19 | release-1.2 |

Figures that rest on the SRAM (timing at its pins, its power and the drop
around it) use its typical-only Liberty and are estimates.

## What is closed and what is open

Closed:
- specification (`doc/interface.rst`, `doc/plan.rst`), review table
  (`doc/design_review.rst`, rows R1 to R22, C1 to C4, S1 to S19, F1 to F5,
  L1 to L7, A1 and G1 to G9), integration notes (`doc/integration.rst`);
- the bit-exact reference model (`model/`) and its cases (`tests/cases/`,
  with `empty`, `noise` and `fade` for the lock);
- the RTL (`rtl/`), changed for release 1.2 in the lane's lock and the
  arbiter's one-entry beats only (the patches in `eco/`) and in the working
  tree at four faults of the top (ebdc589, review rows F1 to F4) and at
  the first mend of F2 (c4ccb96, row F5), the self-checking top-level
  testbench (`tb/ins_tb.sv`, with a run for each of the four faults that
  fails on release 1.2's RTL, and `commit_div_sweep`, which fails on the
  RTL of 3ee06c0) and the lane's own
  testbench (`tb/ins_lane_tb.sv`); coverage and mutants are in CI;
- release 1.2's ECOs on release 1.1's layouts (`make base`, `make lane-eco`,
  `make top-lane-eco` at 57ef0ba; their scripts and patches are kept in
  `eco/`, outside the build and CI, since release 1.3 builds both levels
  from the RTL): lane-08 and top-19 pass sign-off
  with no start cell moved, `equiv` against the changed RTL's synthesis and
  `frozen` against release 1.1's databases;
- the lanes' timing views carry each pin's slew and load limit, derived from
  the cells behind it (plan, "Lane pin limits"), and the top mends the nets
  over them; the lane's shift constraints time `scan_en`;
- the project's own checks, each seen failing on a bad input in its test
  script: flat timing of both levels together in both modes with the
  crossing report, insertion and skew, and the slew at every pin
  (`scripts/flat_timing.sh`), the lane view limits
  (`scripts/test_view_limits.sh`), the layout targets
  (`scripts/layout_targets.tcl`), scan shift of both levels, the four-state
  reset run, the own IR estimate; all pass on top-19 with lane-08, and
  all but the IR estimate, which `scripts/signoff.sh` does not run, on
  top-23 with its lane at both grades. The clear path of the stream reset
  joined flat timing after the release run; `scripts/test_flat_timing.sh`
  passed all 18 of its cases at 1,100 MHz on top-23's layouts with it;
- release 1.3: signed off by the release run release-1.3-02 of d80835d
  (`runs/release-1.3-02.rst`): `make signoff` from a fresh clone in
  1 h 52 min, all 14 steps passing, then `signoff run --release` in all
  four configurations and `make handoff` there, all passing. The run
  rebuilt top-23's layouts exactly;
- release 1.2: signed off by the clean build release-1.2 of 57ef0ba
  (`runs/release-1.2.rst`), which reproduced lane-08 and top-19;
- release 1.1: signed off by the clean build release-1.1 of 815e4eb
  (`runs/release-1.1.rst`);
- CI: clean clones of ff8fa7f, 6dda13b, e1755c7 and c3ce0ad ran `bash
  .ci/run` with an empty HOME, 7 of 7 steps passing (the flow step 1,129 s,
  1,403 s, 1,457 s and 1,157 s); a clean clone of 58a24a4, the first with
  release 1.3's flow and configurations, passed 8 of 8 steps (the new one
  validates the four configurations; the flow step 1,624 s, beside a top
  run); clean clones of 4e92dca (top-22's record) and f7c369d (top-23's)
  passed 8 of 8 steps with an empty HOME (the flow step 690 s and 611 s);
  a clean clone of 0aff992, the first with the unit benches as a step,
  passed 9 of 9 steps with an empty HOME in 691 s (the flow step 688 s),
  and a clean clone of 7f2a42e, with both bench changes, did the same in
  772 s (the flow step 768 s);
- `signoff run --release` passes on release-1.2's layouts at both levels;
- release 1.3's work: the grade in the plan and interface with its review
  (rows G1 to G9, S17, S18), one grade table behind every SDC, four sign-off
  configurations, the one-pass flow that stops on a router violation, the
  estimate table (`make rc-compare`) and its fix, the lane at 1,200 MHz
  (lane-10, rebuilt identically and signed off at both grades in
  release-1.3-01), the flow's margins measured again on the grade's runs
  (plan, "Flow margins"), and a clean `make signoff` of both levels from the
  RTL within 5 hours (release-1.3-01, 4 h 3 min) whose top passes every
  check at both grades but one clock pin's slew;
- the layout of the working tree, top-23 (RTL of c4ccb96, flow of 6976475):
  SIGNOFF PASS in all four configurations and every project check of
  `scripts/signoff.sh` at both grades, with the record rows of all four
  configurations renewed in `runs/signoff.csv`.

Open:
- release 1.2, the release before 1.3, carries four faults at the top that
  break the interface document's rules with legal input (review rows F1 to
  F4): `rst_car_n` alone in traffic sends queue rows that were sent before
  or never written; `presetn` held across a stop of the divided clocks
  loads cleared words and disables every lane; `m_axis_tvalid` stays high
  up to a clk_q edge after `rst_q_n` is asserted; a commit that restarts a
  group of three while its third beat is due loses one beat cycle. Release
  1.3 mends them; a design that still uses release 1.2 has them;
- the path from `rst_q_n` to `m_axis_tvalid` runs through the stream reset
  synchronizer's asynchronous clear, which the sign-off's timing leaves
  out. The project's flat timing now times it against the port bound of
  `rst_q_n` (`scripts/stream_reset.tcl`, seen failing on a tighter
  bound): 367.9 ps at SS against 1,816 ps at 1,100 MHz and 1,512 ps at
  1,200 MHz on top-23's layout (`runs/top-23/clear_path.txt`). The
  comment in the top's functional SDC still says that the path carries no
  exception; it was left as it is, since any change to that file runs the
  top's stages again;
- flat hold in shift at FF keeps 0.7 ps over its +1.9 ps target in
  top-23: +2.6 ps at `u_lane3/u_farrow.f2_e2_q[4]/SE`, the lane's `scan_en`
  from the top's tree (+2.4 ps at SS; top-22 read +5.9 ps). The worst flat
  slew, 2.9 ps from its limit in top-22 on the net from `input340` to
  `u_lane1/scan_in[0]`, keeps 38.4 ps in top-23 (281.6 ps at
  `u_lane3/input39/A`); nothing in the flow holds that net's margin;
- the bench run `commit_div_sweep` sees a second load without `rst_car_n`
  only through `COMMIT`, since that load writes the same words and the
  interface gives it no other observable. The run now sets the divider's
  phase before each write, repeats each stop with `COMMIT` read from the
  next pclk cycle and judges the merged reads, and classes each stop
  against the interface's load range. On 3ee06c0's RTL it shows the fault
  at 22 to 24 of the 22 to 24 faulty stops at 1,200 MHz alone (5 of 23
  before) and at 17 to 19 of 18 to 20 at 1,100 MHz; with `rst_car_n`, at 17
  to 19 of 18 or 19 and 12 to 14 of 13 to 15 (`runs/bench-02`, seeds 1 to
  3). The misses are a second acknowledge that no pclk edge samples, a
  second load inside the range where beats after the release are allowed,
  and a pair of trials with different clock orders, which is not merged. A
  stop inside the load's range is judged through `COMMIT` alone, and the
  merged reading assumes that `COMMIT` follows only the order of the clock
  edges and the write. The `refill` term of the load is redundant with the
  emptied third stage, so no run can catch its removal;
- the queue unit bench does not see the start flag of a row read back
  (the arbiter taking bit 61 of the row for bit 62 passes it), and the lane
  unit bench has no empty or fading channel, so the lock score's presence
  terms go unchecked there. That bench's cycle model kept release 1.0's
  lock score, and the bench failed, until the unit benches joined CI;
- the lane's global-route settings (`flow/lane/route.tcl`) reach no global
  route of the lane, as the top's did not before top-21; lane-10 is signed
  off without them and they were left as they are;
- `sts_lock` is a level test: it means a quiet detector with a signal above
  the floor, not a carrier. An empty channel reads locked from its
  neighbours' leakage once they carry about 300 per rail, or from noise of
  about 250 rms per rail at the input; a test of timing content would need
  registers (review rows L3, L6, L7; `runs/release-1.2/lock_expectations.rst`).
  A one-sample gap at an odd input index does not clear lock (bench
  `lock_gap`);
- the lane's channel inputs keep 2.9 ps of hold at FF and 4.8 ps of setup at
  SS in release 1.2 (lane-08), since their window follows from the
  interface's budget; at 1,200 MHz the lane keeps 170 ps of that path and
  reads +16.7 ps and +6.3 ps at both grades (lane-10, release-1.3-01);
- release 1.2's top setup at SS is +152.7 ps against its job's +150 ps, led
  by `rst_div_n` into `u_clkgen.rst_s_n_sync` (release-1.3-01's layout reads
  +182.8 ps at 1,100 MHz and +108.8 ps at 1,200 MHz);
- estimates against the routed layout (run rc-01 and the grade's runs):
  the routed trees are not slower but earlier than their estimates, since
  the clock trunks' capacitance (double-spaced and sparse nets) is below
  what the estimate gives them and the leaves run on M2 and M3. With the
  fitted wire RC (`flow/lib/layer_rc.tcl`) the tree's estimate meets the
  10 ps target on the mean for every clock of release-1.3-01 (-4.7 to
  +3.6 ps; the latest pclk register is 24.8 ps late) and for the lane's
  clk_car (lane-10, -0.6 ps). The global-route estimate misses it: the
  top's clocks come out 29.3 to 48.1 ps early (release-1.3-01) and the
  lane's 21.0 ps (lane-10), since the global router's layer RC knows no
  spacing rule. The long nets' slew is within 10% of the global-route
  estimate for 147 of 289 top nets and 6 of the lane's 8. Attempts so far:
  the fitted layer RC (in the flow), the rule's capacitance correction
  (rc-01, study sessions only, since the resizer's re-estimates drop it),
  and the tree builder's spacing rule on every clock trunk net (run rc-02, a
  study rebuilt and routed from top-21's placement). With the rule and the
  ruled nets' estimated capacitance scaled by 0.61, the global-route
  estimate came within 6.4 ps on every clock in that study. Without the
  scaling it missed by 49 to 68 ps. Carrying the scaling through the flow's
  own repair sessions was not tried, and rc-02's routed layout was not
  timed, so the flow has neither change;
- release 1.1's flow (a checkout of 815e4eb) does not stop on a
  detailed-router violation (sign-off does); release 1.3's flow does
  (`scripts/route_clean.sh`);
- the ECOs' detailed routing also moved the wires of nets next to the
  changed ones (lane: 123 nets rerouted for 92 changed; top: 62 for 13), and
  the top's routing session took 2,128 s, since the router works over the
  whole die;
- the lock runs of both benches are extra benches, which sign-off counts for
  coverage and mutants but does not run at a release, so `--release` checks
  no fade or gap at the top. The main run `apb` now ends with a level on
  lane 0 that is broken by ten dips of seven detector outputs below the
  floor, and checks the STATUS lock bit against the plan's lock rule. With
  it, the lane's mutants counted as a release counts them (the extra
  benches taken out of a copy of the configuration) leave one survivor
  instead of four (`runs/bench-01/mutants.txt`; top-23's `--release` and
  the release run of release 1.3 still ran the bench without it). That
  survivor changes only the value that the detector error holds between
  outputs, which the top never reads, since the bond estimator takes
  `ted_err` only while `ted_valid` is high; the lane's own bench, an
  extra bench, catches it. `lock_gap`'s even-gap check
  passes on release 1.1's RTL too (its detector clears lock there), and its
  odd-gap check holds at the position it uses;
- the repeater on `u_lane1/scan_in[2]` sits beside its driver, 133 um away,
  and the net reads 302.8 ps at the pin against its limit of 319.6 ps.

## Release 1.2

Release 1.2 is the design and flow of commit 57ef0ba, signed off by run
release-1.2 (`make signoff` from a clean checkout of that commit,
`runs/release-1.2.rst`). It changes the block as a released block is
changed: by ECOs on release 1.1's routed layouts, which `make base` rebuilds from the
project's history at 815e4eb in `build/release-1.1/`. Release 1.1 stays
rebuildable either way: `make base` builds its layouts, and a checkout of
815e4eb with `make signoff` and `make handoff` gives its whole release.

What changes. A lane's `sts_lock` now needs a signal on the symbols: a
quiet detector output whose on-time symbol reaches 64 on either rail
(1/32 of full scale) raises the lane's lock score by one, a quiet output
below that floor lowers it by four, a noisy output or an invalid sample
clears it, and lock reads 1 while the score is 32 or more, so an enabled
lane on an empty channel or on noise below the floor never reads locked,
while a carrier keeps lock through its APSK inner ring or an odd low
symbol (plan, *Lock*). The arbiter sends a one-entry beat without waiting
for the output register, which had starved a single lane beside a bonded
pair (review row A1). The lanes' timing views carry every pin's slew and
load limit, the top buffers the two nets into lane pins that were over
them, and the lane's shift constraints time `scan_en`. The lane's ports,
the APB map and the outlines, pins and pin order of both levels are
unchanged.

The ECOs (`eco/README.rst`): at the lane, 54 cells (`eco/lane_lock_cells.v`,
mapped from `eco/lane_lock.v`) that derive the counter's new next state from
release 1.1's, placed in free sites beside their logic with every start
cell locked, with 92 nets routed again (sign-off counts 123 rerouted, 0
cells moved); at the top, two `BUFx6f` beside the drivers of
`u_lane1/scan_in[2]` and `u_lane3/ch_valid`, and the arbiter edits of
`eco/top_arbiter.txt` (two tie cells, three gates), with 13 nets routed
again (62 rerouted, 0 moved). `equiv` proves both final netlists equal to
the changed RTL's synthesis.

Before and after, from sign-off's reports of release-1.1 and of release-1.2,
whose layouts are lane-08's and top-19's (`runs/lane-08/compare.txt`,
`runs/top-19/compare.txt`, `runs/release-1.2/summary.txt`), and from flat
timing:

| Figure | Release 1.1 (release-1.1) | Release 1.2 (release-1.2 = lane-08, top-19) |
|---|---|---|
| placed cells, lane / top | 17,099 / 32,424 | 17,153 / 32,431 |
| cell area, lane / top, um2 | 2,127.4 / 4,802.6 | 2,133.0 / 4,803.2 |
| power, lane / top, mW | 4.32 / 58.41 | 4.32 / 58.44 |
| wire length, lane / top, um | 55,018 / 230,767 | 55,635 / 230,893 |
| top setup func SS / TT / FF, ps | +152.5 / +257.0 / +312.8 | +152.7 / +256.9 / +312.8 |
| top hold func SS / TT / FF, ps | +23.3 / +12.0 / +3.8 | +23.3 / +12.0 / +5.5 |
| top setup shift SS / TT / FF, ps | +2188.8 / +2897.0 / +3223.1 | +2189.0 / +2896.9 / +3223.4 |
| top hold shift SS / TT / FF, ps | +18.7 / +12.0 / +3.8 | +18.8 / +12.0 / +5.5 |
| lane setup func SS, hold func FF, ps | +5.0, +2.8 | +4.8, +2.9 |
| lane setup shift SS, hold shift FF, ps | +3600.0, +2.8 (`scan_en` constant) | +2210.9, +2.9 (`scan_en` timed) |
| worst slew at a lane pin, SS | 369.0 ps, no limit in the view | 311.4 ps against 319.9 |
| insertion at SS, flat, clk_s / clk_car / clk_q | 423.5 / 441.8 / 428.7 ps | 423.2 / 441.9 / 428.5 ps |
| top clock latency / skew (sign-off) | 495.9 / 106.2 ps | 495.9 / 102.4 ps |
| lane clock skew, flat | 10.4 ps | 10.4 ps |
| queue crossing skew at SS, flat | 70.2 ps | 69.8 ps |

The job's targets are met: no start cell moved at
either level, every net into a lane pin within its limit, setup at SS
+152.7 ps (at least +150), hold at FF +5.5 ps in both modes (at least +3.2
and +1.9), lane setup and hold positive, top power and area within 0.1% of
release 1.1's, and every check of release 1.1 still passes. Rebuild:
clone the repository, check out 57ef0ba, run `bash .ci/run`, then `make
signoff` (about 5 hours on 8 threads, release-1.2) and `make
handoff`.

## Release 1.0

Release 1.0 is the design and flow of commit 34a3dc1, signed off by run
release-1 (`make signoff` from a clean checkout of that commit); later
commits add records and documents only.

- Signed off: `ins_lane` and `ins_top` with SIGNOFF PASS in both modes
  (`func`, `shift`) at SS, TT and FF, and every project check above.
- Open, with figure and cause, none of them a failed check: the thin
  margins (the lane's channel inputs 3 to 5 ps, set by the interface's
  budget; the top's shift hold +1.9 ps at FF), `sts_lock` on an empty
  channel, the lane's shift SDC holding `scan_en` constant, and the repeated
  code named below. Figures that rest on the SRAM's typical-only view are
  estimates.
- Rebuild: clone the repository, run `bash .ci/run` (the test command;
  7 of 7 steps in 830 s from a clean clone with an empty HOME), then `make
  signoff` and `make handoff`. The flow is deterministic at 8
  threads: release-1 gave the same layouts as the working-tree runs.

## Release 1.1

Release 1.1 is the design and flow of commit 815e4eb, signed off by run
release-1.1 (`make signoff` from a clean checkout of that commit beside the
locked limits and testbench, `runs/release-1.1.rst`); `signoff run
--release` passes at both levels and `make handoff` collected the hand-off
files. The lane is lane-07 as in release 1.0 and the RTL stays at 836e71b.
Rebuild: clone the repository, run `bash .ci/run`, then `make signoff` and
`make handoff`; the flow is deterministic at 8 threads (release-1.1 gave the
same layouts as the working-tree runs lane-07 and top-18).

Before and after, from sign-off's reports of the two clean runs
(`scripts/compare_signoff.py`, `runs/release-1.1/compare.txt`; hold buffers
counted in each final DEF), and from the project's flat timing:

| Figure (top) | Release 1.0 (release-1) | Release 1.1 (release-1.1) |
|---|---|---|
| hold buffers | 2,895 | 613 |
| placed cells | 34,624 | 32,424 |
| cell area, um2 | 4,951.8 | 4,802.6 |
| power, mW | 58.51 | 58.41 |
| clock power, mW | 3.87 | 3.89 |
| wire length, um | 237,750 | 230,767 |
| vias | 327,028 | 312,504 |
| setup func SS, ps | +174.7 | +152.5 |
| setup func TT, ps | +275.6 | +257.0 |
| setup func FF, ps | +326.0 | +312.8 |
| hold func SS, ps | +18.0 | +23.3 |
| hold func TT, ps | +12.1 | +12.0 |
| hold func FF, ps | +3.2 | +3.8 |
| setup shift SS, ps | +2190.8 | +2188.8 |
| setup shift TT, ps | +2891.1 | +2897.0 |
| setup shift FF, ps | +3214.3 | +3223.1 |
| hold shift SS, ps | +13.2 | +18.7 |
| hold shift TT, ps | +8.8 | +12.0 |
| hold shift FF, ps | +1.9 | +3.8 |
| clock latency, ps | 467.1 | 495.9 |
| clock skew, ps | 126.7 | 106.2 |
| port skew, ps | 77.5 | 73.2 |
| insertion at SS, flat, clk_s / clk_car / clk_q (at most) | 399.6 / 419.6 / 469.2 ps | 423.5 / 441.8 / 428.7 ps |
| queue crossing skew at SS, flat (limit 100 ps) | 97.9 ps | 70.2 ps |
| lane clock skew, flat | 10.4 ps | 10.4 ps |

The rest of this section tells how the job got there.

Release 1.1 recovers area and power at the top; the lane stays at lane-07
and the RTL at 836e71b. The hold buffer table of release 1.0's layout
(`scripts/hold_buffers.sh`, `runs/top-11/hold_buffers.txt`) put 1,573 of its
2,895 hold buffers at the SRAM pins, 444 on shift links and 872 on register
data. The flow now taps the SRAM clock pins higher in the tree, orders each
scan chain by the tree's leaves once the tree is built, splits the clk_car
and clk_q branch nets, and repairs hold with a margin for each class derived
from the hold lost between each estimate and the routed layout (plan, "Hold
repair at the top"). The functional mode's SI hold checks guard no
behaviour with `scan_en` at 0, but they are still timed, since the new
chain order leaves them almost free. The lane's and the top's scan and grid
scripts now share `flow/lib`; floorplan and placement of both levels came
out identical with them.

After top-13 the SRAM taps are kept within 65 ps, in the tree's estimate,
of every register of the other clock that they have a path with, since the
taps had put the queues' crossing skew at 132 ps; the gate alignment counts
the clk_q registers 25 ps later than estimated when it brings them up (they
came out that much later against clk_car in the routed layout of top-13);
the register data reached from a lane's outputs get a hold class of their
own; the pclk registers keep 45 ps on the global routes in shift only
(plan, "Hold repair at the top"). Run top-14 counted the clk_q offset in
the alignment's target too, moved clk_s and clk_car a buffer later and lost
37 ps of setup, and was stopped after global routing (`runs/top-14.rst`).

From top-17 on, every port buffer more than 10 um from its pin is put at
its pin before the tree (the placer had left `scan_in[7]`'s 129 um away, so
the constraints' outside driver drove 0.321 ns of slew onto it in top-16),
and the routed layout's slew misses are mended by an ECO session at SS
ahead of the hold sessions, which swaps each driver of a net above 288 ps
to a faster threshold voltage of the same footprint (plan, "Hold repair at
the top"; top-17 failed sign-off on four pins at 0.321 to 0.326 ns, top-18
passes).

| Figure (top) | Release 1.0 (release-1) | top-13 | top-15 | top-16 | top-18 |
|---|---|---|---|---|---|
| hold buffers | 2,895 | 798 | 621 | 626 | 613 |
| top cells placed before fill | 34,624 | 32,566 | 32,393 | 32,383 | 32,424 |
| wire length | 237,750 um | 231,856 um | 231,605 um | 231,585 um | 230,767 um |
| cell area (sign-off) | 4,951.8 um2 | 4,805.0 um2 | 4,793.3 um2 | 4,791.5 um2 | 4,802.6 um2 |
| power (sign-off) | 58.51 mW | 58.41 mW | 58.42 mW | 58.42 mW | 58.41 mW |
| hold at FF, func / shift (sign-off) | +3.2 / +1.9 ps | +4.0 / +4.0 ps | +4.3 / +4.3 ps | +5.5 / -0.8 ps | +3.8 / +3.8 ps |
| setup at SS, func (sign-off) | +174.7 ps | +180.1 ps | +152.2 ps | +153.5 ps | +152.5 ps |
| clock latency / skew (sign-off) | 467.1 / 126.7 ps | 494.9 / 109.2 ps | 497.3 / 96.0 ps | 498.0 / 101.7 ps | 495.9 / 106.2 ps |
| queue crossing skew at SS (flat) | 97.9 ps | 132.6 ps | 68.3 ps | 71.9 ps | 70.2 ps |
| flat timing | pass | fail (crossing skew, hold -1.1 ps at FF) | fail (hold -0.0 ps at FF) | fail (shift hold -7.5 ps at FF) | pass |
| sign-off `ins_top` | SIGNOFF PASS | 29 passed, record failed | SIGNOFF FAIL, 27 passed (routing, electrical) | SIGNOFF FAIL, 27 passed (slack, electrical) | SIGNOFF PASS, 29 passed |

The figures of top-13 come from `make signoff` in the working tree with
the flow of 12cf713 (`runs/top-13.rst`, `runs/top-13/compare.txt`), those
of top-15, top-16 and top-18 from `signoff run --record` and
`scripts/flat_timing.sh` on the layouts of the flows of 28c5b42, 78fec54
and the commit that adds top-18's record (`runs/top-15.rst`,
`runs/top-16.rst`, `runs/top-18.rst`, and their `compare.txt`). top-17
(`runs/top-17.rst`) is top-18 before its slew ECO.
top-13's queue crossing skew is the corrected script's (the first count
paired an SRAM's read clock at its write clock's latency).

`scripts/compare_signoff.py` puts the sign-off figures of two runs side by
side (cell area, power, wire, setup and hold in each mode at SS, TT and FF,
latency and skew) for the release record. `scripts/power_breakdown.tcl`
splits sign-off's power by group with the bench's activity at TT
(`runs/top-11/power.txt` for release 1.0, `runs/top-18/power.txt`): from
58.51 to 58.41 mW, the hold buffers went from 0.234 to 0.067 mW, the tree
builder's buffers from 3.362 to 3.297 mW and the port buffers from 0.054 to
0.037 mW, while `balance.tcl`'s trunk, split and SRAM clock buffers rose from
0.110 to 0.189 mW (the split branches); registers and logic stayed within
0.04 mW. The four SRAMs (21.4 mW) and the four lanes (17.3 mW) carry two
thirds of the block's power, and this job changed neither. Release 1.0 stays
rebuildable: `git checkout 34a3dc1`, then `make signoff` from a clean
checkout.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, ImageMagick, GNU make and Python 3 with NumPy.

## Use

- `bash .ci/run` is the test command. It runs `make ci`: the lock, `signoff
  validate` on the four configurations, the model's self-test, the four-state reset run, the unit
  benches (`make unit`), case regeneration, `signoff
  run --only lock,design,bench,mutants,coverage` at both levels, and beside
  them the lane flow through placement with its gate, the floorplan check
  and `signoff run --early` in all four configurations. It overwrites the
  lane's views with those of the placed lane.
- `make signoff`: both levels from the RTL in one pass at the 1,200 MHz
  grade (`INS_GRADE=1200`; the lane's stages `lane-synth` to
  `lane-abstract`, then the top's `top-synth` to `top-abstract`; the flow
  stops on a detailed-router violation), then `scripts/signoff.sh`: a check
  that the four configurations judge the same layouts, the bump file's
  check, `signoff run` in `ins_lane` and `ins_lane_1200` side by side, then
  `ins_top` and `ins_top_1200` beside flat timing at each grade with the
  crossing report, the insertion and skew report and the slew check
  (`scripts/flat_timing.sh top` with `INS_GRADE`, into
  `build/signoff_run/sta_1100` and `sta_1200`), the layout targets, the scan
  shift runs of both levels and the four-state reset runs.
  `SIGNOFF_STEPS` runs some steps again alone (such a run never passes);
  `SIGNOFF_RECORD=1` runs the four configurations with `--record`.
- `make handoff`: the hand-off views of both levels (databases, GDS, LEF,
  Liberty and SPEF at SS, TT and FF, netlists, the source SDC of each mode
  with the grade table, a resolved SDC of each mode at each grade, and the
  crossing report of each grade that `make signoff` wrote; it fails without
  them) with a manifest, in `build/handoff`.
- `make rc-compare RC_LEVEL=lane|top RC_RUN=RUN`: estimated against
  extracted wire RC, delay, slew and clock insertion after the tree, at
  global route and routed, into `runs/RUN/rc_compare.txt`.
- Release 1.3: clone the repository, check out d80835d, then `bash
  .ci/run`, `SIGNOFF_RECORD=1 make signoff`, `signoff run
  signoff/CONFIG.toml --release` for each configuration and `make handoff`
  there, as release-1.3-02 did.
- Release 1.2 and release 1.1: clone the repository, check out 57ef0ba or
  815e4eb, then `bash .ci/run`, `make signoff` and `make handoff` there.
- `make congestion`: global-route congestion pictures of both levels
  (`runs/images/lane_congestion.png`, `top_congestion.png`) and excerpts
  with the layer use in the lane's band rows.
- `scripts/hold_buffers.sh`: the top's hold buffers by class, session and
  slack before repair, the scan links by clock relation, and the hold lost
  from each estimate to the routed layout.
- `make lane-final`, `make top-final` and the single stages (`lane-place`,
  `top-cts` and so on) run the flow from the RTL, as CI does through
  placement; stages run again only when their inputs' content changes.
- `make top-image`, `make top-lane-pins`: a picture of the routed top and
  the slew and load at the lanes' pins.
- `python3 model/lock_study.py leakage|rolloff|noise|qpsk|apsk|parity|margins`:
  the lock studies behind the plan's figures and the cases' margins.
- `make checks`: the four-state reset runs and both levels' scan shift runs.
- `make unit`: the unit benches in `tests/unit/` (APB block and bond
  estimator on Icarus, queues on Verilator, the channelizer against the
  filter bank's equations and the lane against its cycle model), about two
  minutes, into `build/unit`. Each was seen failing on a changed RTL line
  (a lock word bit, the channelizer's negative clamp value, a queue
  symbol bit, the held value of the detector error).
- `make top-bumps`: regenerate `signoff/ins_top.power.toml`, the bump feed
  points, from the top's grid.
- `python3 model/make_cases.py`: regenerate the bench's cases.

`build/` holds every result and is not committed.
