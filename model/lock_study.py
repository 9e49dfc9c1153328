#!/usr/bin/env python3
# Lock score studies on the model: leakage, roll-off, noise, carrier level, 32APSK, gap parity, case margins

import argparse
import os

# one BLAS thread per run, so that several runs can share the machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import ins_model as model
import make_cases as cases
import stimulus

LEVEL = 768
NAMES = ("sts_lock", "lock_count", "e", "e_v", "sym_i", "sym_q", "sym_v")
SETTLE = 200


def apsk32(rng, count):
    rings = ((4, 1.0, 45), (12, 2.84, 15), (16, 5.27, 0))
    points = np.concatenate([radius * np.exp(1j * np.radians(phase + 360 * np.arange(n) / n))
                             for n, radius, phase in rings])
    points *= np.sqrt(2 / np.mean(np.abs(points) ** 2))
    return points[rng.integers(0, 32, count)]


def carriers(samples, seed, specs, apsk=False):
    rng = np.random.default_rng(seed)
    total = np.zeros(samples, dtype=complex)
    for channel, amplitude, ppm in specs:
        count = int(samples / 4.4) + 40
        symbols = apsk32(rng, count) if apsk else stimulus.qpsk_symbols(rng, count)
        total += stimulus.carrier(samples, channel, symbols, -20, ppm=ppm, centre=4.96,
                                  amplitude=amplitude)
    return total


def run(total, hook=None):
    i, q = stimulus.quantize(total)
    clipped = int(np.sum(np.abs(i) > 2047) + np.sum(np.abs(q) > 2047))
    ch_i, ch_q, ch_valid = model.channelize(np.clip(i, -2048, 2047), np.clip(q, -2048, 2047),
                                            np.ones(len(i), dtype=np.int64))
    lanes = [model.LaneConfig(kp=13, ki=12, lock_level=LEVEL) for _ in range(4)]
    _, records = model.run_lanes(ch_i, ch_q, ch_valid, lanes, model.BondConfig(), drain=0,
                                 trace=NAMES, hook=hook)
    if clipped:
        print("%d input samples clipped" % clipped)
    return [np.array(r) for r in records], ch_i


def replay(steps):
    """Share of detector outputs after which each rule reads locked."""
    shares = {}
    for rule in ("1.1", "per-symbol", "score", "score without |E| clear"):
        count, locked = 0, 0
        for step in steps:
            if rule == "1.1":
                count = 0 if step == "loud" else min(count + 1, 32)
            elif rule == "per-symbol":
                count = min(count + 1, 32) if step == "up" else 0
            elif step == "loud" and rule == "score":
                count = 0
            elif step == "down":
                count = max(count - 4, 0)
            else:
                count = min(count + 1, 63)
            locked += count >= 32
        shares[rule] = locked / len(steps)
    return shares


def reach(up, down, loud, outputs=100000):
    """Chance that a score of independent steps reaches 32 within outputs, from 0."""
    step = np.zeros((33, 33))
    for score in range(32):
        step[score, 0] += loud
        step[score, score + 1] += up
        step[score, max(score - 4, 0)] += down
    step[32, 32] = 1
    return np.linalg.matrix_power(step, outputs)[0, 32]


def lane_figures(record, channel, amplitude=None):
    lock, score, e, e_valid, sym_i, sym_q, sym_valid = record.T
    after = np.arange(len(lock)) >= SETTLE
    detector = after & (e_valid == 1)
    loud = np.abs(e) >= LEVEL
    floor = np.maximum(np.abs(sym_i), np.abs(sym_q)) >= 64
    steps = np.where(loud, "loud", np.where(floor, "up", "down"))[detector]
    symbols = np.maximum(np.abs(sym_i), np.abs(sym_q))[after & (sym_valid == 1)]
    first = np.argmax(lock) if lock.any() else None
    figures = dict(
        outputs=len(steps),
        rms=np.sqrt(np.mean(channel[SETTLE:].astype(float) ** 2)),
        floor=np.mean(floor[detector]),
        below=np.mean(steps == "down"),
        loud=np.mean(loud[detector]),
        e_rms=np.sqrt(np.mean(e[detector].astype(float) ** 2)),
        best=score.max(),
        first="never" if first is None else "output %d" % e_valid[:first].sum(),
        locked=lock[after].mean(),
        steps=steps,
    )
    print("  outputs %(outputs)d, channel rms %(rms).1f per rail, at the floor %(floor).2f%%, "
          "quiet below it %(below).2f%%, |E| >= 768 %(loud).2f%%, E rms %(e_rms).0f, best score %(best)d, first lock %(first)s, "
          "locked %(locked).1f%%" % dict(figures, floor=100 * figures["floor"], below=100 * figures["below"],
                                         loud=100 * figures["loud"], locked=100 * figures["locked"]))
    if amplitude:
        print("  max(|sym_i|, |sym_q|) / A: 1st percentile %.3f, 5th %.3f"
              % tuple(np.percentile(symbols, (1, 5)) / amplitude))
    print("  locked share of outputs by rule: "
          + ", ".join("%s %.3f" % item for item in replay(steps).items()))
    return figures


def pooled(figures):
    steps = np.concatenate([f["steps"] for f in figures])
    up, down, loud = (np.mean(steps == kind) for kind in ("up", "down", "loud"))
    print("pooled: up %.4f, down %.4f, loud %.4f, mean step %+.3f, "
          "independent steps P(32 within 100,000 outputs) %.3g"
          % (up, down, loud, up - 4 * down, reach(up, down, loud)))


# Subcommands

def leakage(args):
    total = carriers(args.samples, 7 + args.seed, [(0, args.amplitude, 100), (2, args.amplitude, -150)])
    records, ch_i = run(total)
    figures = []
    for lane in (1, 3):
        print("leakage A %g seed %d, lane %d" % (args.amplitude, args.seed, lane))
        figures.append(lane_figures(records[lane], ch_i[lane]))
    pooled(figures)


def rolloff(args):
    taps = np.array(model.TAPS_TABLE[8], dtype=float)
    frequencies = np.array([137.5e6, 165e6]) / stimulus.SAMPLE_RATE
    response = np.abs(np.exp(-2j * np.pi * np.outer(frequencies, np.arange(len(taps)))) @ taps) / taps.sum()
    print("prototype at 137.5 and 165 MHz: %.1f dB, %.1f dB" % tuple(20 * np.log10(response)))

    samples, amplitude = 60000, 240
    rng = np.random.default_rng(3)
    for value in (0.05, 0.1, 0.2, 0.35):
        total = np.zeros(samples, dtype=complex)
        for channel in (0, 2):
            symbols = stimulus.qpsk_symbols(rng, samples // 4 + 40)
            total += stimulus.carrier(samples, channel, symbols, -20, amplitude=amplitude, rolloff=value)
        i, q = stimulus.quantize(total)
        ch_i, _, _ = model.channelize(np.clip(i, -2048, 2047), np.clip(q, -2048, 2047),
                                      np.ones(samples, dtype=np.int64))
        rms = [np.sqrt(np.mean(ch_i[j][100:].astype(float) ** 2)) for j in (1, 3)]
        print("roll-off %.2f: leakage rms per rail %.1f and %.1f, %.3f and %.3f of A"
              % (value, rms[0], rms[1], rms[0] / amplitude, rms[1] / amplitude))


def noise(args):
    rng = np.random.default_rng(args.seed)
    total = args.sigma * (rng.standard_normal(args.samples) + 1j * rng.standard_normal(args.samples))

    # hold W at its start value so that the lanes stay open loop
    def open_loop(cycle, states, estimator):
        for state in states:
            state["p"] = 0
            state["i"] = 0

    records, ch_i = run(total, hook=open_loop)
    for lane in range(4):
        print("noise rms %g per rail seed %d, lane %d" % (args.sigma, args.seed, lane))
        lane_figures(records[lane], ch_i[lane])


def qpsk(args):
    if args.lone:
        specs, seed, lanes = [(1, args.amplitude, 100)], 9, (1,)
    else:
        specs = [(0, args.amplitude, 100), (1, args.amplitude, -150), (2, args.amplitude, 200),
                 (3, args.amplitude, -50)]
        seed, lanes = 10, range(4)
    records, ch_i = run(carriers(args.samples, seed, specs))
    for lane in lanes:
        print("QPSK A %g%s, lane %d" % (args.amplitude, " alone" if args.lone else "", lane))
        lane_figures(records[lane], ch_i[lane], args.amplitude)


def apsk(args):
    inner = np.min(np.abs(apsk32(np.random.default_rng(0), 1000))) / np.sqrt(2)
    records, ch_i = run(carriers(args.samples, 8, [(1, args.amplitude, 100)], apsk=True))
    print("32APSK %g rms per rail, inner ring at %.1f per rail, lane 1" % (args.amplitude, inner * args.amplitude))
    lane_figures(records[1], ch_i[1], args.amplitude)


def parity(args):
    case = dict(cases.CASES["singles"])
    case.pop("gap")
    seed = args.seed or list(cases.CASES).index("singles") + 1
    for label, index in (("no gap", None), ("even", 1000), ("odd", 1001)):
        i, q, valid, _ = cases.build_input(case, seed)
        if index is not None:
            valid[index] = 0
        ch_i, ch_q, ch_valid = model.channelize(i, q, valid)
        lanes, bond = cases.configure(case, case["lanes"])
        _, records = model.run_lanes(ch_i, ch_q, ch_valid, lanes, bond, trace=("sts_lock", "lock_count"))
        invalid = np.flatnonzero(ch_valid == 0).tolist()
        print("%s%s: invalid channel outputs %s" % (label, "" if index is None else " %d" % index, invalid))
        for lane in range(4):
            lock, score = np.array(records[lane]).T
            falls = np.flatnonzero((lock[:-1] == 1) & (lock[1:] == 0)) + 1
            print("  lane %d: least score in cycles 480 to 640 %d, lock falls at %s"
                  % (lane, score[480:641].min(), falls[(falls >= 480) & (falls <= 640)].tolist()))


def margins(args):
    older = [name for name in cases.CASES if name not in ("empty", "noise", "fade")]
    for name in older:
        case = cases.CASES[name]
        seed = list(cases.CASES).index(name) + 1
        i, q, valid, _ = cases.build_input(case, seed)
        ch_i, ch_q, ch_valid = model.channelize(i, q, valid)
        lanes, bond = cases.configure(case, case["lanes"])
        commits, commit, later = None, None, lanes
        if "regroup" in case:
            later, later_bond = cases.configure(case, cases.second_segment(case))
            commit = (case["gap"][0] + case["gap"][1]) // 4
            commits = {commit: (later, later_bond)}
        _, records = model.run_lanes(ch_i, ch_q, ch_valid, lanes, bond, trace=NAMES, commits=commits)
        cycles = len(records[0])
        levels = np.array([[lane.lock_level for lane in lanes]] * cycles)
        if commit is not None:
            levels[commit:] = [lane.lock_level for lane in later]

        # leave out start-up and the 120 cycles after each invalid channel output
        invalid = np.flatnonzero(ch_valid == 0)
        settled = np.arange(cycles) >= 20
        for gap in invalid:
            settled[gap:gap + 121] = False

        for index, spec in enumerate(case["lanes"]):
            if spec.get("amplitude", 240) == 0:
                print("%s lane %d: no carrier" % (name, index))
                continue
            lock, score, e, e_valid, sym_i, sym_q, sym_valid = np.array(records[index]).T
            symbol = np.maximum(np.abs(sym_i), np.abs(sym_q))
            quiet = (e_valid == 1) & (np.abs(e) < levels[:, index])
            counted = symbol[quiet & (symbol >= 64)]
            below = np.flatnonzero(quiet & (symbol < 64) & settled)
            print("%s lane %d: settled quiet outputs %d, smallest counted symbol %d, 1st percentile %.1f, "
                  "below the floor %s" % (name, index, (quiet & settled).sum(), counted.min(),
                                          np.percentile(counted, 1), [(int(c), int(symbol[c])) for c in below]))


parser = argparse.ArgumentParser(description="Lock score studies on the model")
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("leakage", help="two QPSK neighbours around empty channels 1 and 3")
command.add_argument("amplitude", type=float)
command.add_argument("--seed", type=int, default=0)
command.add_argument("--samples", type=int, default=220000)
command.set_defaults(study=leakage)

command = commands.add_parser("rolloff", help="leakage rms per roll-off at 240 per rail")
command.set_defaults(study=rolloff)

command = commands.add_parser("noise", help="white noise alone, lanes open loop")
command.add_argument("sigma", type=float, help="rms per rail at the input")
command.add_argument("--seed", type=int, default=1)
command.add_argument("--samples", type=int, default=220000)
command.set_defaults(study=noise)

command = commands.add_parser("qpsk", help="QPSK in every channel, or alone in channel 1")
command.add_argument("amplitude", type=float)
command.add_argument("--lone", action="store_true")
command.add_argument("--samples", type=int, default=44000)
command.set_defaults(study=qpsk)

command = commands.add_parser("apsk", help="32APSK alone in channel 1")
command.add_argument("amplitude", type=float, help="rms per rail")
command.add_argument("--samples", type=int, default=220000)
command.set_defaults(study=apsk)

command = commands.add_parser("parity", help="one invalid sample at an even or odd index in singles")
command.add_argument("--seed", type=int, help="stimulus seed, by default that of the case")
command.set_defaults(study=parity)

command = commands.add_parser("margins", help="counted symbols and quiet outputs below the floor in the older cases")
command.set_defaults(study=margins)

arguments = parser.parse_args()
arguments.study(arguments)
