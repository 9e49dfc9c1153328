#!/usr/bin/env python3
# Self-test of the reference model, exit status 1 on any failure

import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import ins_model as model
import stimulus

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def tone(samples, frequency, amplitude):
    n = np.arange(samples)
    signal = amplitude * np.exp(2j * np.pi * frequency / stimulus.SAMPLE_RATE * n)
    return stimulus.quantize(signal)


def tone_level(ch_i, ch_q, frequency):
    """Amplitude of a complex tone at the channel rate of 550 MS/s, start-up skipped."""
    z = (ch_i + 1j * ch_q)[32:]
    n = np.arange(len(z)) + 32
    return abs(np.mean(z * np.exp(-2j * np.pi * frequency / 550e6 * n)))


# passband gain and stopband of the bank

samples = 4096
amplitude = 1500
for k in range(4):
    centre = (k if k < 3 else -1) * 275e6
    for offset in (0, 50e6, -50e6, 100e6, -100e6):
        i, q = tone(samples, centre + offset, amplitude)
        ch_i, ch_q, _ = model.channelize(i, q, np.ones(samples, int))
        gain = tone_level(ch_i[k], ch_q[k], offset) / amplitude
        check(abs(gain - 1) < 0.03, "channel %d gain %.4f at %+.0f MHz" % (k, gain, offset / 1e6))
    offset = 0.4 * stimulus.SAMPLE_RATE
    i, q = tone(samples, centre + offset, amplitude)
    ch_i, ch_q, _ = model.channelize(i, q, np.ones(samples, int))
    alias = offset - 550e6
    level = 20 * np.log10(max(tone_level(ch_i[k], ch_q[k], alias), 1e-3) / amplitude)
    check(level < -55, "channel %d rejects a tone at +440 MHz by %.1f dB" % (k, -level))


# constellation after lock

rng = np.random.default_rng(3)
samples = 8800
sent = stimulus.qpsk_symbols(rng, 2100)
carrier_amplitude = 240
signal = stimulus.carrier(samples, 1, sent, -20, ppm=100, centre=4.3 + 0.3 * 4.4,
                          amplitude=carrier_amplitude)
i, q = stimulus.quantize(signal)
ch_i, ch_q, ch_valid = model.channelize(i, q, np.ones(samples, int))
lanes = [model.LaneConfig(kp=13, ki=12, lock_level=768) for _ in range(4)]
symbols, trace = model.run_lanes(ch_i, ch_q, ch_valid, lanes, model.BondConfig(), trace=("sts_lock",))
_, ted_trace = model.run_lanes(ch_i[:, :2000], ch_q[:, :2000], ch_valid[:2000], lanes, model.BondConfig(),
                               trace=("ted_err", "ted_valid"))
late = np.array([(a, b) for _, a, b in symbols[1][1500:-32]], dtype=float)
spread = np.abs(late) - carrier_amplitude
check(np.abs(spread.mean()) < 0.05 * carrier_amplitude and spread.std() < 0.1 * carrier_amplitude,
      "symbols cluster at +-%d (mean offset %.1f, sd %.1f)" % (carrier_amplitude, spread.mean(), spread.std()))
decided = np.sign(late[:, 0]) + 1j * np.sign(late[:, 1])
matches = [np.mean(sent[1500 + shift + 20:1500 + shift + 20 + len(decided)] == decided)
           for shift in range(-8, 9)]
check(max(matches) == 1.0, "decisions after lock match the sent data (best %.3f)" % max(matches))
locked = np.array([flag for (flag,) in trace[1]])
check(locked[len(locked) // 2:].mean() > 0.9, "sts_lock high for %.0f%% of the second half"
      % (100 * locked[len(locked) // 2:].mean()))


# loop latencies: one interpolant of lane 0 is forced to full scale

cycles = 400
level = np.full(cycles, 1500)
const_i = np.array([level] * 4)
const_q = np.array([level] * 4)
valid = np.ones(cycles, int)
lanes = [model.LaneConfig(kp=13, ki=12) for _ in range(4)]
bond = model.BondConfig(bonded=(1, 1, 0, 0), group=(0, 0, 0, 0), ki=(15, 15))
names = model.LANE_REGISTERS
_, base = model.run_lanes(const_i, const_q, valid, lanes, bond, trace=names)
column = {name: index for index, name in enumerate(names)}


def strobe_at(cycle):
    return base[0][cycle][column["f1_v"]] == 1


start = next(c for c in range(200, 300)
             if base[0][c][column["y_v"]] and base[0][c][column["y_on"]]
             and all(strobe_at(c + d) for d in (5, 6, 10, 11)))


def force(cycle, states, estimator):
    if cycle == start:
        states[0]["y_i"] = -2048
        states[0]["y_q"] = -2048


_, moved = model.run_lanes(const_i, const_q, valid, lanes, bond, trace=names, hook=force)


def first_change(lane, name):
    index = column[name]
    for cycle in range(start + 1, cycles):
        if base[lane][cycle][index] != moved[lane][cycle][index]:
            return cycle - start
    return None


for name, delay in (("g", 1), ("e", 2), ("p", 3), ("w", 4), ("n", 5), ("f1_mu", 6)):
    got = first_change(0, name)
    check(got == delay, "own loop: %s changes at c+%s (plan c+%d)" % (name, got, delay))
for name, delay in (("r", 8), ("w", 9), ("n", 10), ("f1_mu", 11)):
    got = first_change(1, name)
    check(got == delay, "group loop, other member: %s changes at c+%s (plan c+%d)" % (name, got, delay))
earliest = min(d for d in (first_change(1, name) for name in names) if d is not None)
check(earliest == 8, "other member's first changed register at c+%d (plan c+8)" % earliest)


# commit in traffic: lane 1 leaves group 0, lanes 2 and 3 form group 1 seeded from lane 2

commit = start + 60
seed = 123456
leave_lanes = [model.LaneConfig(kp=13, ki=12) for _ in range(4)]
leave_bond = model.BondConfig(bonded=(1, 0, 1, 1), group=(0, 0, 1, 1), ki=(15, 15))
estimates = []


def force_and_record(cycle, states, estimator):
    force(cycle, states, estimator)
    if cycle == start:
        states[2]["i"] = seed
    estimates.append(list(estimator["r"]))


_, joined = model.run_lanes(const_i, const_q, valid, lanes, bond, trace=("w", "rv", "i"),
                            hook=force_and_record, commits={commit: (leave_lanes, leave_bond)})
check(estimates[commit][1] == seed, "group 1 seeded with lane 2's ted_int (%d)" % estimates[commit][1])
window = range(commit - 8, commit + 16)
steady = {joined[1][c][0] for c in window}
check(len(steady) == 1 and joined[1][commit + 16][1] == 0,
      "lane 1 leaves group 0 without an interval step (W %s)" % sorted(steady))
check(joined[1][commit + 16][2] == estimates[commit][0],
      "lane 1 keeps group 0's estimate as its integral")
steady = {joined[2][c][0] for c in window}
check(len(steady) == 1 and joined[2][commit + 16][1] == 1,
      "lane 2 forms group 1 without an interval step (W %s)" % sorted(steady))


# ted_err holds the last detector output between strobes

errors = np.array([record[0] for record in ted_trace[1]])
error_valid = np.array([record[1] for record in ted_trace[1]])
changed = np.nonzero(errors[1:] != errors[:-1])[0] + 1
check(len(changed) > 100 and all(error_valid[changed]),
      "ted_err changes only with ted_valid (%d changes)" % len(changed))


# lock score: a quiet output at the floor adds 1 up to 63, one below it takes 4, no channel clears

def lock_run(ch_i, ch_q, bond=None, names=("sts_lock",), valid=None, hook=None):
    lanes = [model.LaneConfig(kp=13, ki=12, lock_level=768) for _ in range(4)]
    if valid is None:
        valid = np.ones(ch_i.shape[1], int)
    return model.run_lanes(ch_i, ch_q, valid, lanes, bond or model.BondConfig(),
                           trace=names, hook=hook)[1]


def first_lock(records):
    return next((c for c, record in enumerate(records) if record[0]), None)


empty = np.zeros((4, 600), np.int64)
empty_trace = lock_run(empty, empty, model.BondConfig(bonded=(1, 1, 0, 0)), names=("sts_lock", "lock_count"))
check(all(not record[0] and record[1] == 0 for lane in range(4) for record in empty_trace[lane]),
      "an all-zero channel never gains score, bonded or not")

rng = np.random.default_rng(11)
noise_i = rng.integers(-40, 41, (4, 2000))
noise_q = rng.integers(-40, 41, (4, 2000))
noise_trace = lock_run(noise_i, noise_q, names=("sts_lock", "sym_i", "sym_q", "sym_v", "e", "e_v", "lock_count"))
peak = max(max(abs(r[1]), abs(r[2])) for lane in range(4) for r in noise_trace[lane] if r[3])
quiet = sum(1 for lane in range(4) for r in noise_trace[lane] if r[5] and abs(r[4]) < 768)
check(peak < 64 and quiet > 1000 and all(r[6] == 0 for lane in range(4) for r in noise_trace[lane]),
      "noise below the floor never gains score (largest symbol %d, %d quiet detector outputs)" % (peak, quiet))

# a constant channel gives symbols equal to it and a zero detector
for level_i, level_q, counts in ((-64, 0, True), (-63, -63, False), (64, 0, True), (63, 63, False),
                                 (0, -64, True), (0, 63, False)):
    ch_i = np.full((4, 300), level_i, np.int64)
    ch_q = np.full((4, 300), level_q, np.int64)
    locked = first_lock(lock_run(ch_i, ch_q)[1])
    check((locked is not None) == counts, "symbol (%d, %d) %s towards lock (first lock %s)"
          % (level_i, level_q, "counts" if counts else "does not count", locked))

# the same channel on a bonded and a single lane locks in the same cycle
ch_i = np.full((4, 300), -64, np.int64)
bonded_trace = lock_run(ch_i, np.zeros((4, 300), np.int64), model.BondConfig(bonded=(1, 1, 0, 0)))
check(first_lock(bonded_trace[0]) == first_lock(bonded_trace[2]) is not None,
      "group membership does not move lock (bonded %s, single %s)"
      % (first_lock(bonded_trace[0]), first_lock(bonded_trace[2])))

# -64 for 400 outputs, 0 for 100, then -64 again
steps = np.concatenate([np.full(400, -64), np.zeros(100, np.int64), np.full(400, -64)])
step_trace = lock_run(np.array([steps] * 4), np.zeros((4, 900), np.int64),
                      names=("sts_lock", "sym_i", "sym_q", "sym_v", "e_v", "lock_count"))[1]
lock = [r[0] for r in step_trace]
score = [r[5] for r in step_trace]
check(max(score) == 63 and score[399] == 63, "the score saturates at 63 (%d at cycle 399)" % score[399])

low = [c for c in range(400, 600) if step_trace[c][3] and abs(step_trace[c][1]) < 64]
costs = [score[c + 1] - score[c + 2] for c in low[:8]]
check(costs == [4] * 8, "each of the first 8 symbols below the floor costs 4 (%s)" % costs)
cleared = next((c for c in range(400, 900) if not lock[c]), None)
check(cleared == low[7] + 2 and all(lock[300:cleared]),
      "lock falls with the 8th symbol below the floor (symbol at %d, lock falls at %s)" % (low[7], cleared))

back = next(c for c in range(500, 900) if step_trace[c][3] and abs(step_trace[c][1]) >= 64)
outputs = [c for c in range(back + 1, 900) if step_trace[c][4]]
regained = next((c for c in range(back, 900) if lock[c]), None)
check(score[back] == 0 and regained == outputs[31] + 1 and score[outputs[30] + 1] == 31,
      "lock comes back with the 32nd counting output (first at %d, lock at %s)" % (outputs[0], regained))

# a gap in the channel clears the score one edge after C holds the first invalid output
valid = np.ones(900, int)
valid[500:520] = 0
gap_trace = lock_run(np.full((4, 900), 64, np.int64), np.zeros((4, 900), np.int64), valid=valid,
                     names=("sts_lock", "lock_count", "e_v"))[0]
check(gap_trace[500][1] == 63 and gap_trace[501][1] == 0 and gap_trace[500][0] == 1 and gap_trace[501][0] == 0,
      "a gap clears the score at once (%d in cycle 500, %d in cycle 501)" % (gap_trace[500][1], gap_trace[501][1]))
outputs = [c for c in range(520, 900) if gap_trace[c][2]]
regained = next(c for c in range(520, 900) if gap_trace[c][0])
check(regained == outputs[31] + 1 and all(r[1] == 0 for r in gap_trace[501:521]),
      "after the gap lock returns with the 32nd output (lock at %d)" % regained)


# every 8th symbol forced onto an inner ring below the floor, as 32APSK at 240 per rail
def inner_ring(every):
    loaded = [0] * 4

    def hook(cycle, states, estimator):
        for lane, state in enumerate(states):
            if state["sym_v"]:
                loaded[lane] += 1
                if loaded[lane] % every == 0:
                    state["sym_i"], state["sym_q"] = 58, -58
    return hook


# one in 5 leaves the score where it starts, so from 0 it never locks
for every, holds in ((8, True), (5, False), (4, False)):
    trace = lock_run(np.full((4, 3000), 100, np.int64), np.full((4, 3000), -100, np.int64),
                     names=("sts_lock", "lock_count"), hook=inner_ring(every))[0][:3000]
    start = first_lock(trace)
    steady = next((c for c, r in enumerate(trace) if r[1] >= 36), None)
    held = steady is not None and all(r[0] for r in trace[steady:])
    check(held == holds and (start is not None) == holds,
          "one symbol in %d below the floor: first lock %s, locked throughout from score 36 at %s, "
          "top score %d" % (every, start, steady, max(r[1] for r in trace)))

# the symbol register still holds an output's symbol while E is valid, even at the fastest
# strobe rate (W clamped to one sample)
fast = [model.LaneConfig(rate=1 << 20, lock_level=768) for _ in range(4)]
ramp = np.array([np.arange(400) % 256 - 128] * 4)
_, fast_trace = model.run_lanes(ramp, ramp, np.ones(400, int), fast, model.BondConfig(),
                                trace=("sym_v", "e_v", "clamp"))
overlap = sum(1 for r in fast_trace[0] if r[0] and r[1])
outputs = sum(r[1] for r in fast_trace[0])
check(overlap == 0 and outputs > 90 and fast_trace[0][-1][2] == 1,
      "no symbol load while E is valid at the clamped rate (%d outputs, %d overlaps)" % (outputs, overlap))


# queue write side: pairs, hold-back changes in traffic and the drop flag

for holdback in (224, 225):
    entries = model.queue_entries([holdback] * 600)
    check(all(first == 2 * position + holdback and second == first + 1 and not drop
              for position, first, second, drop in entries) and len(entries) == (600 - holdback) // 2,
          "hold-back %d: entry p holds counts 2p + %d and 2p + %d" % (holdback, holdback, holdback + 1))

for old in (20, 21):
    for new in range(old - 4, old + 5):
        if new == old:
            continue
        for change in (60, 61):
            holdbacks = [old] * change + [new] * 80
            entries = model.queue_entries(holdbacks)
            used = [count for _, first, second, _ in entries for count in (first, second)]
            positions = [position for position, _, _, _ in entries]
            steps = [b - a for a, b in zip(positions, positions[1:])]
            drops = [drop for _, _, _, drop in entries[1:]]
            before = [entry for entry in entries if entry[2] < change]
            after = [entry for entry in entries if entry[1] >= change - 1 and entry not in before]
            skipped = after[0][1] - before[-1][2] - 1
            wanted = new - old if new > old else (old - new) % 2
            good = (all(second == first + 1 for _, first, second, _ in entries) and
                    len(used) == len(set(used)) and all(step > 0 for step in steps) and
                    drops == [step > 1 for step in steps] and skipped == wanted and
                    all(first == 2 * position + new for position, first, _, _ in after[1:]) and
                    (new < old) == any(drops))
            check(good, "hold-back %d to %d before count %d: %d skipped, gap %s" %
                  (old, new, change, skipped, [step for step in steps if step != 1]))

entries = model.queue_entries([101] * 100 + [99] * 10)
check(entries[0] == (1, 101, 102, False),
      "hold-back 101 to 99 after a discarded symbol at position -2: first entry %s" % (entries[0],))

print("%d failure(s)" % len(failures))
sys.exit(1 if failures else 0)
