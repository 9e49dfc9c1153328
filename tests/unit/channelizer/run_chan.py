#!/usr/bin/env python3
"""Unit test of the clock generator, filter bank and DFT against the signal processing equations."""

import argparse
import os
import random
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

PROTOTYPE = {
    4: [2, -2, -26, -54, -17, 143, 392, 586, 586, 392, 143, -17, -54, -26, -2, 2],
    5: [1, 7, 12, -5, -47, -76, -21, 158, 406, 589, 589, 406, 158, -21, -76, -47, -5, 12, 7, 1],
    6: [-2, -2, 5, 18, 21, -7, -62, -90, -24, 166, 413, 588, 588, 413, 166, -24, -90, -62, -7, 21,
        18, 5, -2, -2],
    7: [0, -3, -7, -6, 9, 28, 29, -9, -72, -100, -25, 171, 418, 591, 591, 418, 171, -25, -100, -72,
        -9, 29, 28, 9, -6, -7, -3, 0],
    8: [1, 3, 1, -6, -13, -9, 12, 37, 35, -10, -79, -107, -26, 174, 420, 591, 591, 420, 174, -26,
        -107, -79, -10, 35, 37, 12, -9, -13, -6, 1, 3, 1],
}

LATENCY = 10
KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]
RTL = ["ins_clkgen.v", "ins_cgate.v", "ins_clkmux.v", "ins_rst_sync.v", "ins_pfb.v", "ins_dft4.v"]


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def branch_outputs(h, taps, window_i, window_q):
    """v_p of the plan: window[i] is x[2m - i]."""
    v = []
    for p in range(4):
        acc_i = sum(h[p + 4 * t] * int(window_i[p + 4 * t]) for t in range(taps))
        acc_q = sum(h[p + 4 * t] * int(window_q[p + 4 * t]) for t in range(taps))
        v.append(((acc_i + 512) >> 10, (acc_q + 512) >> 10))
    return v


def channel_outputs(h, taps, window_i, window_q, m):
    """ch_k[m] of the plan, I and Q of channels 0 to 3."""
    v = branch_outputs(h, taps, window_i, window_q)
    out = []
    for k in range(4):
        re = 0
        im = 0
        for p in range(4):
            a, b = v[p]
            for _ in range((k * p) % 4):
                a, b = -b, a
            re += a
            im += b
        if (k * m) % 2:
            re, im = -re, -im
        out.append(sat((re + 1) >> 1, 12))
        out.append(sat((im + 1) >> 1, 12))
    return out


def make_stimulus(taps, cycles, seed):
    rng = random.Random(seed)
    h = PROTOTYPE[taps]
    rows = []
    # power-up: every reset low, released in a random order
    release = {name: rng.randint(12, 40) for name in ("s", "div", "car", "q", "p")}
    div_pulse = rng.randint(cycles // 3, cycles // 2)
    div_length = rng.randint(4, 7)
    # a second pulse below the minimum length, which the design tolerates as well
    short_pulse = rng.randint(5 * cycles // 6, 9 * cycles // 10)
    short_length = rng.randint(1, 3)
    s_pulse = rng.randint(2 * cycles // 3, 3 * cycles // 4)
    s_length = rng.randint(8, 12)
    car_pulse = rng.randint(cycles // 5, cycles // 4)
    q_pulse = car_pulse + rng.randint(0, 40)
    mode = "random"
    mode_left = 0
    pattern = []
    for c in range(cycles):
        rs = int(c >= release["s"] and not s_pulse <= c < s_pulse + s_length)
        rdiv = int(c >= release["div"] and not div_pulse <= c < div_pulse + div_length
                   and not short_pulse <= c < short_pulse + short_length)
        rcar = int(c >= release["car"] and not car_pulse <= c < car_pulse + 20)
        rq = int(c >= release["q"] and not q_pulse <= c < q_pulse + 20)
        rp = int(c >= release["p"])
        if mode_left == 0:
            mode = rng.choice(["random", "random", "tone", "extreme", "gaps"])
            mode_left = rng.randint(4 * taps, 12 * taps)
            tone_k = rng.randrange(4)
            tone_amplitude = rng.choice([2047, -2048])
            sign = rng.choice([1, -1])
            pattern = [(-2048 if sign * x > 0 else 2047) if x else rng.randint(-2048, 2047) for x in h]
        mode_left -= 1
        valid = 1
        if mode == "random":
            si, sq = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
            valid = int(rng.random() > 0.1)
        elif mode == "gaps":
            si, sq = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
            valid = int(rng.random() > 0.6)
        elif mode == "tone":
            rot = (tone_k * c) % 4
            a, b = tone_amplitude, tone_amplitude
            for _ in range(rot):
                a, b = -b, a
            si, sq = sat(a, 12), sat(b, 12)
        else:
            # coefficient signs held over the whole window, the largest branch sums
            si = pattern[(mode_left) % len(pattern)]
            sq = pattern[(mode_left + 1) % len(pattern)]
        rows.append((rs, rdiv, rcar, rq, rp, valid, si & 0xFFF, sq & 0xFFF))
    return rows


def run_sim(taps, rows, workdir, rtl_dir):
    os.makedirs(workdir, exist_ok=True)
    stimulus = os.path.join(workdir, "stimulus.hex")
    trace = os.path.join(workdir, "trace.txt")
    with open(stimulus, "w") as f:
        for rs, rdiv, rcar, rq, rp, valid, si, sq in rows:
            control = rs << 5 | rdiv << 4 | rcar << 3 | rq << 2 | rp << 1 | valid
            f.write(f"{control:02x} {si:03x} {sq:03x}\n")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    binary = os.path.join(workdir, "chan_tb.vvp")
    sources = [os.path.join(os.path.dirname(__file__), "chan_tb.v")]
    sources += [os.path.join(rtl_dir, name) for name in RTL]
    sources += [os.path.join(kit, name) for name in KIT_MODELS]
    command = ["iverilog", "-g2005", "-o", binary, "-s", "chan_tb", f"-Pchan_tb.TAPS={taps}",
               f'-Pchan_tb.STIMULUS="{stimulus}"', f'-Pchan_tb.TRACE="{trace}"'] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
    if result.returncode != 0:
        print("\n".join(errors))
        raise SystemExit("CHAN FAIL: iverilog")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)
    if "CHAN DONE" not in result.stdout:
        print(result.stdout, result.stderr)
        raise SystemExit("CHAN FAIL: simulation did not finish")
    lines = []
    with open(trace) as f:
        for line in f:
            fields = line.split()
            edge, car, q, p = (int(x) for x in fields[:4])
            flags = [int(x, 2) if x in "01" else -1 for x in fields[4:12]]
            data = [int(x) if x.lstrip("-").isdigit() else None for x in fields[12:20]]
            branches = [int(x) if x.lstrip("-").isdigit() else None for x in fields[20:28]]
            lines.append((edge, car, q, p, flags, data, branches))
    return lines


def check(taps, rows, lines, limit=20):
    """Compare every trace line with the model; returns a list of failures."""
    h = PROTOTYPE[taps]
    failures = []
    # trace line j is sampled after edge lines[j][0]; stimulus row j is applied for the next edge
    first = lines[0][0] + 1
    edges = len(rows)
    index = {lines[j][0]: j for j in range(len(lines))}

    def row(e):
        return rows[e - first] if first <= e < first + edges else None

    def level(e, field):
        r = row(e)
        return r[field] if r else 0

    # bank reset after edge e: rst_s_n high for edges e-2..e and rst_div_n sampled high at e
    bank = {e: level(e, 0) and level(e - 1, 0) and level(e - 2, 0) and level(e, 1)
            for e in range(first - 2, first + edges)}

    # effective samples, cleared by every bank reset
    x_i = np.zeros(first + edges, dtype=np.int64)
    x_q = np.zeros(first + edges, dtype=np.int64)
    x_valid = np.zeros(first + edges, dtype=np.int64)
    for e in range(first, first + edges):
        r = row(e)
        if bank[e] and r[5]:
            x_i[e] = r[6] - 4096 if r[6] & 0x800 else r[6]
            x_q[e] = r[7] - 4096 if r[7] & 0x800 else r[7]
            x_valid[e] = 1
    last_clear = np.zeros(first + edges, dtype=np.int64)
    clear = first - 1
    for e in range(first, first + edges):
        if not bank[e]:
            clear = e
        last_clear[e] = clear

    # expected divided clock edges: E0 is the first edge sampling rst_div_n high
    car_expected = set()
    q_expected = set()
    e0_of = {}
    e0 = None
    for e in range(first, first + edges):
        if level(e, 1):
            if e0 is None:
                e0 = e
            e0_of[e] = e0
            if e - e0 >= 2 and (e - e0) % 2 == 0:
                car_expected.add(e)
            if e - e0 >= 4 and (e - e0) % 4 == 0:
                q_expected.add(e)
        else:
            # the edge that samples rst_div_n low still ends a cycle enabled before it
            e0_of[e] = e0
            if e0 is not None and e - e0 >= 2 and (e - e0) % 2 == 0:
                car_expected.add(e)
            if e0 is not None and e - e0 >= 4 and (e - e0) % 4 == 0:
                q_expected.add(e)
            e0 = None

    def fail(message):
        if len(failures) < limit:
            print("  " + message)
        failures.append(message)

    register = [0] * 8
    register_valid = 0
    loads = 0
    checked_valid = 0
    saturated = 0
    car_release = None
    q_release = None
    p_release = None
    queue_reset = None
    branch_peak = 0
    for j in range(1, len(lines)):
        e, car, q, p, flags, data, branches = lines[j]
        prev = lines[j - 1]
        car_rose = car - prev[1]
        q_rose = q - prev[2]
        if e not in range(first, first + edges):
            continue
        if car_rose != (e in car_expected):
            fail(f"edge {e}: clk_car rising {car_rose}, expected {int(e in car_expected)}")
        if q_rose != (e in q_expected):
            fail(f"edge {e}: clk_q rising {q_rose}, expected {int(e in q_expected)}")
        if q_rose and not car_rose:
            fail(f"edge {e}: clk_q edge without clk_car edge")
        expected_car_load = int(e + 1 in car_expected)
        if e + 1 < first + edges and (flags[0] != expected_car_load or flags[1] != int(e + 1 in q_expected)):
            fail(f"edge {e}: car_load {flags[0]} q_phase {flags[1]}")

        # branch outputs of the bank, five edges after capture, unless a reset came in between
        newest = e - 5
        if newest >= first and all(bank[k] for k in range(newest, e)):
            start = last_clear[newest]
            window_i = [x_i[newest - i] if newest - i > start else 0 for i in range(4 * taps)]
            window_q = [x_q[newest - i] if newest - i > start else 0 for i in range(4 * taps)]
            expected = [value for pair in branch_outputs(h, taps, window_i, window_q) for value in pair]
            branch_peak = max(branch_peak, max(abs(value) for value in expected))
            if branches != expected:
                fail(f"edge {e}: v {branches}, expected {expected}")

        # DFT output register
        if not bank.get(e - 1, 0):
            register = [0] * 8
            register_valid = 0
        elif car_rose:
            newest = e - LATENCY
            start = last_clear[e - 1]
            # x[n] is zero before E0 and before the bank left its last reset
            start = max(start, e0_of[e] - 1)
            window_i = [x_i[newest - i] if newest - i > start else 0 for i in range(4 * taps)]
            window_q = [x_q[newest - i] if newest - i > start else 0 for i in range(4 * taps)]
            m = (newest - e0_of[e]) // 2
            register = channel_outputs(h, taps, window_i, window_q, m)
            register_valid = int(x_valid[newest]) if newest >= first and newest > start else 0
            loads += 1
            checked_valid += register_valid
            saturated += sum(1 for value in register if value in (2047, -2048))
        if flags[2] != register_valid:
            fail(f"edge {e}: ch_valid {flags[2]}, expected {register_valid}")
        if data != register:
            fail(f"edge {e}: ch {data}, expected {register}")
        if flags[3] != bank[e]:
            fail(f"edge {e}: rst_s_n_sync {flags[3]}, expected {bank[e]}")

        # reset synchronizers of the divided clocks and pclk
        if level(e, 2) and car_release is None:
            car_release = prev[1]
        if not level(e, 2):
            car_release = None
        if level(e, 3) and q_release is None:
            q_release = prev[2]
        if not level(e, 3):
            q_release = None
        if level(e, 4) and p_release is None:
            p_release = prev[3]
        car_before = int(car_release is not None and prev[1] - car_release >= 2)
        q_before = int(q_release is not None and prev[2] - q_release >= 2)
        car_sync = int(car_release is not None and car - car_release >= 2)
        q_sync = int(q_release is not None and q - q_release >= 2)
        p_sync = int(p_release is not None and p - p_release >= 2)
        if flags[4] != car_sync or flags[5] != q_sync:
            fail(f"edge {e}: rst_car_n_sync {flags[4]} rst_q_n_sync {flags[5]}, expected {car_sync} {q_sync}")
        if flags[7] != p_sync:
            fail(f"edge {e}: rst_p_n_sync {flags[7]}, expected {p_sync}")
        if q_rose:
            queue_reset = car_before & q_before
        if queue_reset is not None and flags[6] != queue_reset:
            fail(f"edge {e}: rst_queue_n {flags[6]}, expected {queue_reset}")
    print(f"  largest |v_p| {branch_peak}")
    return failures, loads, checked_valid, saturated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, nargs="+", default=[6, 4, 8])
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "rtl_chan", "unit"))
    args = parser.parse_args()
    status = 0
    for taps in args.taps:
        rows = make_stimulus(taps, args.cycles, args.seed + taps)
        lines = run_sim(taps, rows, os.path.join(args.work, f"taps{taps}_seed{args.seed}_{os.getpid()}"), args.rtl)
        failures, loads, valid, saturated = check(taps, rows, lines)
        verdict = "PASS" if not failures and valid > args.cycles // 4 else "FAIL"
        print(f"TAPS={taps}: {len(lines)} cycles, {loads} loads, {valid} valid outputs, "
              f"{saturated} saturated values, {len(failures)} mismatches: {verdict}")
        if verdict != "PASS":
            status = 1
    print("CHAN PASS" if status == 0 else "CHAN FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
