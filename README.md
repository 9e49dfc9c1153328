# Insolation-STR

Insolation-STR is the bonded-carrier channelizer and symbol timing recovery
block of a DVB-S2X gateway demodulator, in ASAP7 at 1.1 GHz. It splits one
1.1 GS/s complex sample stream into four 275 MHz channels with a
2x-oversampled polyphase filter bank and a four-point DFT, recovers the
symbol timing of each channel's carrier in one of four copies of a hardened
lane (cubic Farrow interpolator, Gardner detector, PI loop filter, NCO),
shares a rate estimate between bonded carriers, and queues the symbols in
four two-clock SRAMs from which a round-robin arbiter fills one 96-bit
AXI4-Stream at four symbols per clk_q cycle. The top level is `ins_top`, the
lane `ins_lane` (instances `u_lane0` to `u_lane3`).

![Top level routed, run release-1.1 (the routes of top-18)](runs/images/top_route.png)

**Status: release 1.1, signed off.** `make signoff` from a clean checkout
of commit 815e4eb beside the locked limits and testbench, with an empty HOME
(run release-1.1, `runs/release-1.1.rst`), ended with exit 0 in 12,997 s
on 8 threads and passed 10 of 10 steps: SIGNOFF PASS for `ins_lane`
(28 passed) and for `ins_top` (30 passed), the project's flat timing of the
top with its four lanes with the crossing report and the insertion and skew
reports, the layout targets of both levels, scan shift of both levels, the
bump file and the four-state reset runs. `make handoff` then collected the
hand-off files (26 files, HANDOFF PASS). `signoff run --release` passes at both
levels (`runs/release-1.1/`). The clean build gave the same layouts as the
working-tree runs lane-07 and top-18 (identical final DEF, netlists and top
SPEF after their date lines), so the figures below name those runs and are
release-1.1's as well. The RTL is frozen at commit 836e71b. Later commits
add records and documents only (and `make congestion` names top-18).

Release 1.1 meets every target of its job against release 1.0: 613 hold
buffers at the top (at most 1,000; release 1.0: 2,895), top cell area
4,802.6 um2 (below 4,951.8) and power 58.41 mW (below 58.51), hold at FF
+3.8 ps in both modes (at least +3.2 func and +1.9 shift), setup at SS
+152.5 ps (at least +150), and every check of release 1.0 still passes. The
locked `tb/pending` (one row, `*`) is sign-off's list of open items; the
weaknesses below are listed here rather than there.

## Targets and measured results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_symbols_per_q_cycle` | at least 4.0 | 4.0 | bench `+test=workload`, RTL |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (28 passed in release-1.1, the lock included; 28 also with `--release`) | lane-07, release-1.1 |
| Lane setup slack, SS, clk_car 1,818 ps | >= 0 | +5.0 ps (routed, extracted), at a channel input | lane-07 sign-off |
| Lane hold slack, FF | >= 0 | +2.8 ps, at a channel input | lane-07 sign-off |
| Lane IR drop | at most 0.6% | 0.51% VDD, 0.50% VSS | lane-07 sign-off |
| Lane die area (goal) | at most 4,215 um2 | 4,078.8 um2 | lane-07 sign-off |
| Lane outline and utilization | 1.6:1 at 54% routed | 80.784 x 50.490 um (1.6:1) at 56.0% (56.5% with taps) | lane-07, `scripts/layout_targets.tcl` |
| M6 reserved in the lane | a third of the horizontal tracks | 263 of 789 tracks, no wire and no side pin in the band | lane-07, `scripts/layout_targets.tcl` |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (30 passed in release-1.1, the lock and record included; 30 also with `--release`) | top-18, release-1.1 |
| Top setup slack, SS, every clock | >= 0 | +152.5 ps (sign-off and flat; release 1.0: +174.7 ps) | top-18 |
| Top hold slack, every corner and mode | >= 0 | sign-off +3.8 ps FF, +12.0 TT, +23.3 SS (func) and +3.8 ps FF, +12.0 TT, +18.7 SS (shift); flat: +3.8 ps at FF in both modes (release 1.0: +3.2 func, +1.9 shift) | top-18 |
| Top power | (estimate) | 58.41 mW (release 1.0: 58.51 mW) | top-18 sign-off |
| Insertion through the hierarchy, SS | clk_s at most 600 ps, clk_car and clk_q at most 710 ps | clk_s 423.5, clk_car 441.8, clk_q 428.7 ps at most; shift: the domains' means within 61.7 ps | top-18 flat (`scripts/clock_insertion.tcl`) |
| Crossing slack, every class, both corners | none negative or unconstrained | all classes met at SS and FF, none unchecked; queue crossing skew 49.3 / -70.2 ps at SS (`runs/crossings.txt`) | release-1.1 flat |
| Top IR drop | at most 2.4% | 1.60% VDD, 1.56% VSS | top-18 sign-off |
| Top routing, DRC and LVS | clean | no router violation, DRC and LVS pass | top-18, release-1.1 sign-off |
| Channels between lanes | at most 12 um | 10.566 um | release-1.1, `scripts/layout_targets.tcl` |
| Top M6 corridors | no M6 shape or pin | none in any of the four corridors | release-1.1, `scripts/layout_targets.tcl` |
| Hold buffers at the top | at most 1,000 (release 1.1) | 613 (release 1.0: 2,895); by class in `runs/top-18/hold_buffers.txt` | top-18 |
| Cells, four lanes and top | about 102,000 | 100,820 placed (4 x 17,099 + 32,424, without tap and fill cells; release 1.0: 103,020) | lane-07, top-18 |
| Loop latency, lane | at most 8 clk_car | 6 | model self-test, lane unit test |
| Loop latency, shared estimate | at most 12 clk_car | 11 | model self-test |
| Coverage | 90% lines and branches | top 99.8% / 98.7%, lane 100% / 100% with its own bench | CI function runs at 1739582 |
| Mutants | every one caught or argued | top 100%, lane 100% (default draw); seed-2 and seed-3 survivors argued in the plan | CI function runs, plan "Mutants" |
| Scan shift | every chain | lane 4 chains, top 16 chains (4,819 top flops and 3,316 lane flops), no mismatch | lane-07, release-1.1, `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | RTL and final netlist pass | release-1.1 |
| `make signoff` from a clean checkout | both levels SIGNOFF PASS, project checks pass | 10 of 10 steps pass, exit 0, 12,997 s (release-1: 11,803 s) | release-1.1 at 815e4eb |

Figures that rest on the SRAM (timing at its pins, its power and the drop
around it) use its typical-only Liberty and are estimates.

## What is closed and what is open

Closed:
- specification (`doc/interface.rst`, `doc/plan.rst`), review table
  (`doc/design_review.rst`, rows R1 to R22, C1 to C4 and S1 to S16),
  integration notes (`doc/integration.rst`);
- the bit-exact reference model (`model/`) and its cases (`tests/cases/`);
- the RTL (`rtl/`), frozen at 836e71b, the self-checking top-level
  testbench (`tb/ins_tb.sv`) and the lane's own testbench
  (`tb/ins_lane_tb.sv`, an extra bench of the lane's sign-off); coverage and
  mutants are in CI;
- the lane: routed, GDS, SIGNOFF PASS (lane-07), also under `--release`
  (`runs/lane-07/release.txt`);
- the top: routed with GDS and hand-off views, SIGNOFF PASS (top-11 and
  release-1; also under `--release`, `runs/top-11/release.txt`). The flow reads the
  kit's clock gates as sign-off does, sets its don't-use list in every
  session of its own, repairs hold after the tree and again on the global
  routes in a session for each corner and mode, and mends the last misses
  on the routed layout by a scripted ECO (`make top-eco`: threshold-voltage
  swaps that move no route, first the drivers of nets over 288 ps of slew at
  SS to a faster Vt, then data cells to a slower Vt and, where none is
  left, a capture clock buffer to a faster one, with 10 ps kept on paths
  that leave a lane). Chains end on flops with a reset; the pclk tree has no
  register on a branch net;
- the project's own checks, each seen failing on a bad input in its test
  script: flat timing of both levels together in both modes with the
  crossing report and insertion and skew (`scripts/flat_timing.sh`), the
  layout targets (`scripts/layout_targets.tcl`), scan shift of both levels,
  the four-state reset run, the own IR estimate (`scripts/ir_estimate.tcl`);
  all pass on top-11;
- release 1.1: the top rebuilt with its hold buffers removed at their
  causes (613 against 2,895), SIGNOFF PASS at both levels in the clean build
  release-1.1 of 815e4eb and under `--release`, the project's checks passing
  (`runs/release-1.1.rst`);
- CI: a clean clone at 88881a8 (the flow of 34a3dc1) ran `bash .ci/run`
  with an empty HOME, 7 of 7 steps passing in 830 s (the flow step 829 s,
  beside the others); a clean clone at 28c5b42 (release 1.1's flow of
  top-15) passed 7 of 7 in about 1,130 s, beside two flow runs, and one at
  1b2b4d0 passed 7 of 7 in 1,013 s, and one at 635055d (release 1.1 with its records) passed 7 of 7, the flow step 1,363 s.

Open (none is a failed check; each is listed as a weakness):
- the lane's channel inputs keep only 3 to 5 ps of margin, since their
  window follows from the interface's budget (lane-07); the top's shift
  hold at FF keeps +1.9 ps (top-11);
- a lane reads locked on an enabled lane whose channel carries no carrier,
  because lock counts quiet detector outputs only (plan, "Signal
  processing"); lock tells a settled timing loop from a slipping one, not a
  carrier from an empty channel;
- the lane's shift SDC still holds `scan_en` constant (the top's times it);
- release 1.1 (top-18, `runs/top-18.rst`): nets into a lane's pins are
  judged by no limit, since the lane's timing view carries none; after the
  slew ECO seven of them read 291.8 to 369.0 ps at SS (`u_lane1/scan_in[2]`
  369.0 ps, `u_lane3/ch_valid` 363.5 ps), and one cell pin 313.6 ps (limit
  320 ps). Setup at SS is +152.5 ps against the job's +150 ps, led by
  `rst_div_n` into `u_clkgen.rst_s_n_sync`, whose path carries four hold
  buffers for the port's hold. The routed clock trees and long nets are
  slower than their global-route estimates (the pclk registers lost 40.3 ps
  of shift hold between them in top-12, the clk_q registers about 25 ps
  against clk_car in top-13, and 48 to 133 um nets 60 to 120 ps of slew in
  top-16 and top-17); the cause was not found, and the flow carries margins,
  an alignment offset and a slew ECO measured on those runs. top-15 left one
  M6 short after detailed routing (top-16 to top-18: none); the flow does
  not stop on a router violation, sign-off does.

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

- `bash .ci/run` is the test command. It runs `make ci`: the lock, the
  model's self-test, the four-state reset run, case regeneration, `signoff
  run --only lock,design,bench,mutants,coverage` at both levels, and beside
  them the lane flow through placement with its gate, the floorplan check
  and `signoff run --early` on both levels. It overwrites the lane's views
  with those of the placed lane.
- `make signoff`: both levels from a clean checkout to GDS and hand-off
  views (`make lane-abstract`, `make top-abstract`), then `scripts/signoff.sh`:
  `signoff run` at each level, the bump file's check, flat timing with the
  crossing report and the insertion and skew report
  (`scripts/flat_timing.sh top`), the layout targets
  (`scripts/layout_targets.tcl`), the scan shift runs of both levels and the
  four-state reset runs. 3 h 17 min on 8 threads in run release-1.
- `make handoff`: the hand-off views of both levels (databases, GDS, LEF,
  Liberty and SPEF at SS, TT and FF, netlists, SDC of each mode, the
  crossing report that `make signoff` wrote to
  `build/signoff_run/sta/crossings.txt`; it fails without it) with a
  manifest, in `build/handoff`.
- `make congestion`: global-route congestion pictures of both levels
  (`runs/images/lane_congestion.png`, `top_congestion.png`) and excerpts
  with the layer use in the lane's band rows.
- `scripts/hold_buffers.sh`: the top's hold buffers by class, session and
  slack before repair, the scan links by clock relation, and the hold lost
  from each estimate to the routed layout.
- `make lane-final`, `make top-final` and the single stages (`lane-place`,
  `top-cts` and so on); stages run again only when their inputs' content
  changes.
- `make checks`: the four-state reset runs and both levels' scan shift runs.
- `make top-bumps`: regenerate `signoff/ins_top.power.toml`, the bump feed
  points, from the top's grid.
- `python3 model/make_cases.py`: regenerate the bench's cases.

`build/` holds every result and is not committed.
