#!/usr/bin/env python3
"""Unit test of ins_lane against lane_ref.py on a QPSK stream of 2.2 samples a symbol."""

import argparse
import math
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lane_ref import Lane  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
RTL = ["rtl/ins_nco.v", "rtl/ins_farrow.v", "rtl/ins_gardner.v", "rtl/ins_loop_filter.v", "rtl/ins_lane.v"]
FIELDS = ["sym_i", "sym_q", "sym_valid", "ted_err", "ted_valid", "ted_int", "sts_lock", "sts_clamp"]
NOMINAL = 0x1199999A


def raised_cosine(t, alpha=0.35):
    if abs(t) < 1e-9:
        return 1.0
    if abs(abs(2 * alpha * t) - 1) < 1e-9:
        return math.pi / 4 * math.sin(math.pi * t) / (math.pi * t)
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * alpha * t) / (1 - (2 * alpha * t) ** 2)


def channel(count, ppm, offset, amplitude, seed):
    """QPSK through a raised-cosine pulse at 2.2 (1 + ppm) samples a symbol, rounded to 12 bits."""
    rng = random.Random(seed)
    sps = 2.2 * (1 + ppm * 1e-6)
    symbols = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(int(count / sps) + 20)]
    samples = []
    for n in range(count):
        t = n / sps - offset
        centre = int(math.floor(t))
        value_i = value_q = 0.0
        for k in range(centre - 8, centre + 9):
            if 0 <= k < len(symbols):
                pulse = raised_cosine(t - k)
                value_i += symbols[k][0] * pulse
                value_q += symbols[k][1] * pulse
        samples.append(tuple(max(-2048, min(2047, round(amplitude * v))) for v in (value_i, value_q)))
    return samples


def schedule(cycles, samples, events):
    """Per-cycle inputs: (rst_n, enable, ch_i, ch_q, ch_valid, rate_val, rate_valid)."""
    rows = []
    index = 0
    for cycle in range(cycles):
        rst_n = 0 if cycle < 4 or events.get("reset", (0, 0))[0] <= cycle < events.get("reset", (0, 0))[1] else 1
        enable = 0 if cycle < 6 or events.get("disable", (0, 0))[0] <= cycle < events.get("disable", (0, 0))[1] else 1
        valid = 0 if events.get("gap", (0, 0))[0] <= cycle < events.get("gap", (0, 0))[1] else 1
        rate_val, rate_valid = 0, 0
        for start, stop, value in events.get("rate", []):
            if start <= cycle < stop:
                rate_val, rate_valid = value, 1
            elif stop <= cycle < stop + 20:
                rate_val = value
        sample_i, sample_q = samples[index % len(samples)]
        if valid:
            index += 1
        rows.append((rst_n, enable, sample_i & 0xFFF, sample_q & 0xFFF, valid, rate_val & 0xFFFFFFFF, rate_valid))
    return rows


def run_model(rows, cfg_rate, kp, ki, lock_level):
    lane = Lane()
    trace = []
    for rst_n, enable, ch_i, ch_q, ch_valid, rate_val, rate_valid in rows:
        lane.step(rst_n, enable, ch_i, ch_q, ch_valid, rate_val, rate_valid, cfg_rate, kp, ki, lock_level)
        row = lane.outputs()
        row["strobe"] = int(lane.f1 is not None)
        row["ontime"] = int(lane.y is not None and lane.y[1] == 1)
        trace.append(row)
    return trace


def build(workdir):
    os.makedirs(workdir, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "--top-module", "tb_lane",
               "-Mdir", os.path.join(workdir, "obj"), "-o", "tb_lane"]
    command += [os.path.join(ROOT, path) for path in RTL] + [os.path.join(ROOT, "tests/unit/lane/tb_lane.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        sys.stderr.write(result.stdout + result.stderr)
        raise RuntimeError("verilator build failed")
    return os.path.join(workdir, "obj", "tb_lane")


def run_rtl(binary, workdir, name, rows, cfg_rate, kp, ki, lock_level, perturb=None):
    stimulus = os.path.join(workdir, name + ".hex")
    with open(stimulus, "w") as handle:
        for rst_n, enable, ch_i, ch_q, ch_valid, rate_val, rate_valid in rows + [rows[-1]]:
            word = (rst_n << 59) | (enable << 58) | (ch_valid << 57) | (rate_valid << 56)
            word |= (ch_i << 44) | (ch_q << 32) | rate_val
            handle.write("%016x\n" % word)
    command = [binary, "+stim=" + stimulus, "+cycles=%d" % len(rows), "+rate=%08x" % cfg_rate,
               "+kp=%d" % kp, "+ki=%d" % ki, "+lock=%d" % lock_level]
    if perturb is not None:
        command.append("+perturb=%d" % perturb)
    result = subprocess.run(command, check=True, capture_output=True, text=True)
    trace, latency = [], None
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] == "OUT":
            values = [int(words[2], 16), int(words[3], 16), int(words[4]), int(words[5], 16),
                      int(words[6]), int(words[7], 16), int(words[8]), int(words[9])]
            trace.append(dict(zip(FIELDS, values)))
        elif words and words[0] == "LATENCY":
            latency = dict(zip(words[3::2], (int(value) for value in words[4::2])))
    if "DONE" not in result.stdout:
        raise RuntimeError("simulation of %s did not finish" % name)
    return trace, latency


def compare(name, expected, actual):
    if len(expected) != len(actual):
        print("FAIL %s: %d cycles simulated, %d expected" % (name, len(actual), len(expected)))
        return False
    for cycle, (want, got) in enumerate(zip(expected, actual)):
        if any(want[f] != got[f] for f in FIELDS):
            fields = [f for f in FIELDS if want[f] != got[f]]
            print("FAIL %s: cycle %d differs in %s: model %s rtl %s" % (
                name, cycle, ", ".join(fields), [want[f] for f in fields], [got[f] for f in fields]))
            return False
    symbols = sum(row["sym_valid"] for row in actual)
    print("PASS %s: %d cycles, %d symbols match" % (name, len(actual), symbols))
    return True


def lock_cycle(trace, start, stop):
    """First cycle in [start, stop) from which sts_lock stays 1 until stop, or None."""
    first = None
    for cycle in range(start, stop):
        if trace[cycle]["sts_lock"]:
            first = cycle if first is None else first
        else:
            first = None
    return first


CASES = {
    # main case: rate offset, a pause in the samples, the shared estimate taken and released,
    # the lower clamp, a disable and a reset
    "traffic": dict(cycles=7000, ppm=150, offset=0.75, cfg_rate=NOMINAL,
                    events={"gap": (2600, 2607), "disable": (5600, 5620), "reset": (6300, 6305),
                            "rate": [(3600, 3700, -2000), (4200, 4260, 0x10000000)]}),
    # full-scale carrier, so that the detector output saturates
    "full_scale": dict(cycles=1500, ppm=0, offset=0.75, cfg_rate=NOMINAL, amplitude=1900, events={}),
    # upper clamp at a long nominal interval
    "clamp": dict(cycles=1500, ppm=0, offset=0.1, cfg_rate=0xE0000000,
                  events={"rate": [(600, 700, -0x40000000)]}),
}

GAINS = dict(kp=12, ki=6, lock_level=2400)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build", "rtl_lane", "unit"))
    parser.add_argument("--sweep", action="store_true", help="lock of the model for every kp and ki")
    args = parser.parse_args()

    if args.sweep:
        case = CASES["traffic"]
        samples = channel(3600, case["ppm"], case["offset"], 600, seed=1)
        rows = schedule(3600, samples, {})
        for kp in range(16):
            line = []
            for ki in range(16):
                trace = run_model(rows, NOMINAL, kp, ki, GAINS["lock_level"])
                first = lock_cycle(trace, 0, len(trace))
                line.append("%5s" % (first if first is not None else "-"))
            print("kp %2d:" % kp, " ".join(line))
        return 0

    binary = build(args.workdir)
    ok = True
    for name, case in CASES.items():
        samples = channel(case["cycles"], case["ppm"], case["offset"], case.get("amplitude", 600), seed=1)
        rows = schedule(case["cycles"], samples, case["events"])
        expected = run_model(rows, case["cfg_rate"], GAINS["kp"], GAINS["ki"], GAINS["lock_level"])
        actual, _ = run_rtl(binary, args.workdir, name, rows, case["cfg_rate"], GAINS["kp"], GAINS["ki"],
                            GAINS["lock_level"])
        ok &= compare(name, expected, actual)
        if name == "traffic":
            locked = lock_cycle(actual, 0, 3600)
            clamped = any(row["sts_clamp"] for row in actual[4200:4300])
            print("%s %s: sts_lock from cycle %s, clamp seen %s" % (
                "PASS" if locked is not None and clamped else "FAIL", name, locked, clamped))
            ok &= locked is not None and clamped
        if name == "full_scale":
            saturated = any(row["ted_valid"] and row["ted_err"] in (0x7FFF, 0x8000) for row in actual)
            print("%s %s: detector saturation seen %s" % ("PASS" if saturated else "FAIL", name, saturated))
            ok &= saturated
        if name == "clamp":
            clamped = any(row["sts_clamp"] for row in actual[600:710])
            print("%s %s: upper clamp seen %s" % ("PASS" if clamped else "FAIL", name, clamped))
            ok &= clamped

    # loop latency from the interpolant register, measured on a perturbed twin lane
    # at an on-time interpolant with strobes 5 and 6 cycles later, the shortest path
    rows = schedule(1200, channel(1200, 0, 0.37, 600, seed=2), {})
    trace = run_model(rows, NOMINAL, 15, 9, GAINS["lock_level"])
    start = next(c for c in range(900, 1190) if trace[c]["ontime"] and trace[c + 5]["strobe"] and trace[c + 6]["strobe"])
    _, latency = run_rtl(binary, args.workdir, "latency", rows, NOMINAL, 15, 9, GAINS["lock_level"], perturb=start)
    want = {"g": 1, "e": 2, "p": 3, "w": 4, "n": 5, "mu": 6}
    if latency is None:
        print("FAIL latency: no measurement")
        ok = False
    else:
        good = all(latency.get(key) == value for key, value in want.items())
        print("%s latency: %s" % ("PASS" if good else "FAIL", latency))
        ok &= good

    print("LANE UNIT PASS" if ok else "LANE UNIT FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
