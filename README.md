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

![Top level at placement, run top-03](runs/images/top_place.png)

**Status: not signed off.** The lane is routed and streamed to GDS and gives
SIGNOFF PASS at its own level (run lane-04b, recorded in `runs/signoff.csv`).
The top is placed at full size (TAPS 8) at the real clocks; its clock tree,
routing, GDS and sign-off have not been run, so the design as a whole is not
signed off. The figures below come from commit dc034e8 and the runs named.

## Targets and measured results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_symbols_per_q_cycle` | at least 4.0 | 4.0 | bench `+test=workload`, RTL |
| Lane setup slack, SS, clk_car 1,818 ps | >= 0 | +5.5 ps (routed, extracted) | lane-04b sign-off |
| Lane hold slack, FF | >= 0 | +3.8 ps | lane-04b sign-off |
| Lane clock skew | at most 80 ps | 13 ps (insertion 121 ps from the lane pin) | lane-04b sign-off |
| Lane IR drop | at most 0.75% | 0.40% | lane-04b sign-off |
| Lane DRC and LVS | clean | 0 judged markers, LVS pass | lane-04b sign-off |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (26 passed, 8 not applicable) | lane-04b, `--record` |
| Top setup slack, SS, clk_s 909 ps | >= 0 | +200.6 ps (placement, ideal clocks) | top-03 |
| Top hold, FF | >= 0 | -10.9 ps at SRAM pins (before repair) | top-03 |
| Lane outline | 1.6:1 at 54% routed | 92.4 x 57.8 um (1.6:1) at 42.8% | lane-04b |
| Top die | about 190 x 300 um | 199.6 x 287.0 um | top-03 |
| Channels between lanes | at most 12 um | 10.2 um | top-03 |
| M6 reserved in the lane | a third of the horizontal tracks | 301 of 903 tracks, no signal wire in the band | lane-04b |
| SLVT share | at most 28% | lane 18.6%, top 6.5% (placement) | lane-03, top-03 |
| Cells, four lanes and top | about 102,000 | 98,183 (4 x 16,902 + 30,575) | lane-03, top-03 |
| Loop latency, lane | at most 8 clk_car | 6 | model self-test, lane unit test |
| Loop latency, shared estimate | at most 12 clk_car | 11 | model self-test |
| Insertion through the hierarchy, crossing skew, top IR drop, crossing slack | see the specification | not measured (no top clock tree) | |

Figures of the top rest on the SRAM's typical-only Liberty and are
estimates. The lane's sign-off figures are from `signoff run
signoff/ins_lane.toml`, those of the top from the flow's own reports.

## What is closed and what is open

Closed:
- specification (`doc/interface.rst`, `doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`);
- the bit-exact reference model (`model/`) and its cases (`tests/cases/`);
- the full RTL (`rtl/`) and the self-checking top-level testbench (`tb/`,
  twelve runs); `signoff run --only lock,design,bench,mutants` passes at
  both levels, coverage 99.8% lines and 98.0% branches at the top;
- constraints for both modes at both levels (`constraints/`), the flow to
  placement at both levels and to GDS for the lane (`flow/`, `Makefile`);
- the four-state reset simulation (`scripts/reset_xsim.sh`) and the scan
  shift simulation of the lane (`scripts/scan_shift.sh`).

Open, with the reasons in `signoff/pending` and the run records:
- the top's clock tree, routing, GDS and sign-off run; the hand-off views;
- the project's scripts for flat timing, the crossing report, insertion
  and skew through the hierarchy, and the top's scan shift run;
- the lane's utilization (42.8% routed against 54%), to be set with the
  outline at RTL freeze;
- mutant survivors that no short test reaches (listed in the run records);
- RTL freeze.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3 with NumPy.

## Use

- `bash .ci/run` is the test command. It runs `make ci`: the lock, the
  model's self-test, the four-state reset run, case regeneration, `signoff
  run --only lock,design,bench,mutants` at both levels, and beside them the
  lane flow through placement with its gate, the floorplan check and
  `signoff run --early` on both levels.
- `make lane-final`, `make top-place`: the physical flow (`make lane-place`
  and so on for single stages).
- `make checks`: the four-state reset runs and the lane's scan shift run.
- `python3 model/make_cases.py`: regenerate the bench's cases.

`build/` holds every result and is not committed.
