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

![Top level routed, run top-10](runs/images/top_route.png)

**Status: both levels and every project check pass on top-11; release 1.0
waits for the clean rebuild.** `make signoff` in the working tree at commit
34a3dc1 (run top-11, 3,485 s of checks; `runs/top-11/summary.txt`) passed 10
of 10 steps: SIGNOFF PASS for the lane (lane-07, 28 passed) and the top
(top-11, 30 passed), the project's flat timing with the crossing report and
the insertion and skew reports, layout targets, scan shift of both levels,
the bump file and the four-state reset runs. `signoff/pending` has no row.
The one `make signoff` from a clean checkout so far (top-09, commit
9d3a8e3) failed at the top on faults fixed since; a clean rebuild of
34a3dc1 is the release's evidence and is recorded when it ends.

The RTL is frozen at commit 836e71b. The lane's figures come from lane-07
(flow unchanged since) and the top's from top-11: top-10's routed layout
(the flow of commit 5a5b464 through detailed routing, on top-09's
synthesis, floorplan and placement) with the ECO of 34a3dc1, in the working
tree. The run records in `runs/` hold the tool's lines.

## Targets and measured results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_symbols_per_q_cycle` | at least 4.0 | 4.0 | bench `+test=workload`, RTL |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (28 passed with `--release`) | lane-07 |
| Lane setup slack, SS, clk_car 1,818 ps | >= 0 | +5.0 ps (routed, extracted), at a channel input | lane-07 sign-off |
| Lane hold slack, FF | >= 0 | +2.8 ps, at a channel input | lane-07 sign-off |
| Lane IR drop | at most 0.6% | 0.51% VDD, 0.50% VSS | lane-07 sign-off |
| Lane die area (goal) | at most 4,215 um2 | 4,078.8 um2 | lane-07 sign-off |
| Lane outline and utilization | 1.6:1 at 54% routed | 80.784 x 50.490 um (1.6:1) at 56.0% (56.5% with taps) | lane-07, `scripts/layout_targets.tcl` |
| M6 reserved in the lane | a third of the horizontal tracks | 263 of 789 tracks, no wire and no side pin in the band | lane-07, `scripts/layout_targets.tcl` |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (30 passed) | top-11 |
| Top setup slack, SS, every clock | >= 0 | +174.7 ps (sign-off and flat) | top-11 |
| Top hold slack, every corner and mode | >= 0 | sign-off +3.2 ps FF, +12.1 TT, +18.0 SS (func) and +1.9 ps FF, +8.8 TT, +13.2 SS (shift); flat: func +3.2 ps and shift +1.9 ps at FF (top-10: -3.8 ps) | top-11 |
| Top power | (estimate) | 58.5 mW | top-10 sign-off |
| Insertion through the hierarchy, SS | clk_s at most 600 ps, clk_car and clk_q at most 710 ps | clk_s 399.6, clk_car 419.6, clk_q 469.2 ps at most; shift: the domains' means within 44.9 ps | top-10 flat (`scripts/clock_insertion.tcl`) |
| Crossing slack, every class, both corners | none negative or unconstrained | all classes met at SS and FF, none unchecked (`runs/crossings.txt`) | top-11 flat |
| Top IR drop | at most 2.4% | 1.60% VDD, 1.57% VSS | top-10 sign-off |
| Top routing, DRC and LVS | clean | no router violation, DRC and LVS pass | top-10 sign-off |
| Channels between lanes | at most 12 um | 10.566 um | top-10, `scripts/layout_targets.tcl` |
| Top M6 corridors | no M6 shape or pin | none in any of the four corridors | top-10, `scripts/layout_targets.tcl` |
| Hold buffers at the top | (symptom, no limit) | 2,895 (2,470 after the tree, 425 on the global routes); 1,245 in top-08, 1,140 of them a weak cell outside the flow's list | top-10 |
| Cells, four lanes and top | about 102,000 | 103,020 placed (4 x 17,099 + 34,624, without tap and fill cells) | lane-07, top-10 |
| Loop latency, lane | at most 8 clk_car | 6 | model self-test, lane unit test |
| Loop latency, shared estimate | at most 12 clk_car | 11 | model self-test |
| Coverage | 90% lines and branches | top 99.8% / 98.7%, lane 100% / 100% with its own bench | CI function runs at 1739582 |
| Mutants | every one caught or argued | top 100%, lane 100% (default draw); seed-2 and seed-3 survivors argued in the plan | CI function runs, plan "Mutants" |
| Scan shift | every chain | lane 4 chains, top 16 chains (4,819 top flops and 3,316 lane flops), no mismatch | lane-07, top-11, `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | RTL and final netlist pass | top-11 |
| `make signoff` | both levels SIGNOFF PASS, project checks pass | 10 of 10 steps pass in the working tree (top-11 at 34a3dc1); from a clean checkout: lane PASS, top FAIL, 8 of 10 steps, 12,955 s (top-09 at 9d3a8e3) | top-11, top-09 |

Figures that rest on the SRAM (timing at its pins, its power and the drop
around it) use its typical-only Liberty and are estimates.

## What is closed and what is open

Closed:
- specification (`doc/interface.rst`, `doc/plan.rst`), review table
  (`doc/design_review.rst`, rows R1 to R22, C1 to C4 and S1 to S15),
  integration notes (`doc/integration.rst`);
- the bit-exact reference model (`model/`) and its cases (`tests/cases/`);
- the RTL (`rtl/`), frozen at 836e71b, the self-checking top-level
  testbench (`tb/ins_tb.sv`) and the lane's own testbench
  (`tb/ins_lane_tb.sv`, an extra bench of the lane's sign-off); coverage and
  mutants are in CI;
- the lane: routed, GDS, SIGNOFF PASS (lane-07), also under `--release`
  (`runs/lane-07/release.txt`);
- the top: routed with GDS and hand-off views, SIGNOFF PASS (top-11; top-10
  also under `--release`, `runs/top-10/release.txt`). The flow reads the
  kit's clock gates as sign-off does, sets its don't-use list in every
  session of its own, repairs hold after the tree and again on the global
  routes in a session for each corner and mode, and mends the last misses
  on the routed layout by a scripted ECO (`make top-eco`: threshold-voltage
  swaps that move no route, data cells to a slower Vt and, where none is
  left, a capture clock buffer to a faster one, with 10 ps kept on paths
  that leave a lane). Chains end on flops with a reset; the pclk tree has no
  register on a branch net;
- the project's own checks, each seen failing on a bad input in its test
  script: flat timing of both levels together in both modes with the
  crossing report and insertion and skew (`scripts/flat_timing.sh`), the
  layout targets (`scripts/layout_targets.tcl`), scan shift of both levels,
  the four-state reset run, the own IR estimate (`scripts/ir_estimate.tcl`);
  all pass on top-11;
- CI: a clean clone at dce01ba ran `bash .ci/run` with an empty HOME, 7 of
  7 steps passing in 1,162 s (the flow step 1,160 s, beside the others).

Open:
- `make signoff` from a clean checkout of 34a3dc1 has not yet ended; until
  it has, release 1.0 is not declared;
- the lane's channel inputs keep only 3 to 5 ps of margin, since their
  window follows from the interface's budget (lane-07); the top's shift
  hold at FF keeps +1.9 ps (top-11);
- a lane reads locked on an enabled lane whose channel carries no carrier,
  because lock counts quiet detector outputs only (plan, "Signal
  processing"); lock tells a settled timing loop from a slipping one, not a
  carrier from an empty channel;
- the lane's shift SDC still holds `scan_en` constant (the top's times it);
- repeated code left where changing it would rebuild a signed-off level:
  the lane's and the top's scan scripts and grids, and two shapes in the
  top's tree scripts (`flow/top/balance.tcl`, `flow/top/pre_clock.tcl`).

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
  four-state reset runs. 3 h 36 min on 8 threads in run top-09, with other
  runs on the same 15 cores.
- `make lane-final`, `make top-final` and the single stages (`lane-place`,
  `top-cts` and so on); stages run again only when their inputs' content
  changes.
- `make checks`: the four-state reset runs and both levels' scan shift runs.
- `make top-bumps`: regenerate `signoff/ins_top.power.toml`, the bump feed
  points, from the top's grid.
- `python3 model/make_cases.py`: regenerate the bench's cases.

`build/` holds every result and is not committed.
