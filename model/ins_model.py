# Bit-exact reference model of the Insolation-STR channelizer, lanes and bonding estimator

import numpy as np

TAPS_TABLE = {
    4: [2, -2, -26, -54, -17, 143, 392, 586, 586, 392, 143, -17, -54, -26, -2, 2],
    5: [1, 7, 12, -5, -47, -76, -21, 158, 406, 589, 589, 406, 158, -21, -76,
        -47, -5, 12, 7, 1],
    6: [-2, -2, 5, 18, 21, -7, -62, -90, -24, 166, 413, 588, 588, 413, 166,
        -24, -90, -62, -7, 21, 18, 5, -2, -2],
    7: [0, -3, -7, -6, 9, 28, 29, -9, -72, -100, -25, 171, 418, 591, 591, 418,
        171, -25, -100, -72, -9, 29, 28, 9, -6, -7, -3, 0],
    8: [1, 3, 1, -6, -13, -9, 12, 37, 35, -10, -79, -107, -26, 174, 420, 591,
        591, 420, 174, -26, -107, -79, -10, 35, 37, 12, -9, -13, -6, 1, 3, 1],
}

ONE = 1 << 28
LOCK_FLOOR = 64
LOCK_FULL = 63
LOCK_PENALTY = 4
K_GROUP = {1: 65536, 2: 32768, 3: 21845}


def sat(bits, value):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sat_array(bits, value):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# Filter bank and DFT

def channelize(smp_i, smp_q, smp_valid, taps=8):
    """Return (ch_i[4][M], ch_q[4][M], ch_valid[M]) for M = len(samples) // 2."""
    h = TAPS_TABLE[taps]
    valid = np.asarray(smp_valid, dtype=np.int64) & 1
    x_i = np.asarray(smp_i, dtype=np.int64) * valid
    x_q = np.asarray(smp_q, dtype=np.int64) * valid
    outputs = len(x_i) // 2
    history = 4 * taps
    pad_i = np.concatenate([np.zeros(history, np.int64), x_i])
    pad_q = np.concatenate([np.zeros(history, np.int64), x_q])
    newest = 2 * np.arange(outputs) + history

    v_i = []
    v_q = []
    for p in range(4):
        acc_i = np.zeros(outputs, np.int64)
        acc_q = np.zeros(outputs, np.int64)
        for t in range(taps):
            acc_i += h[p + 4 * t] * pad_i[newest - p - 4 * t]
            acc_q += h[p + 4 * t] * pad_q[newest - p - 4 * t]
        v_i.append((acc_i + 512) >> 10)
        v_q.append((acc_q + 512) >> 10)

    ch_i = np.zeros((4, outputs), np.int64)
    ch_q = np.zeros((4, outputs), np.int64)
    alternate = np.where(np.arange(outputs) % 2 == 1, -1, 1)
    for k in range(4):
        x_re = np.zeros(outputs, np.int64)
        x_im = np.zeros(outputs, np.int64)
        for p in range(4):
            turn = (k * p) % 4
            if turn == 0:
                x_re += v_i[p]
                x_im += v_q[p]
            elif turn == 1:
                x_re -= v_q[p]
                x_im += v_i[p]
            elif turn == 2:
                x_re -= v_i[p]
                x_im -= v_q[p]
            else:
                x_re += v_q[p]
                x_im -= v_i[p]
        if k % 2 == 1:
            x_re = x_re * alternate
            x_im = x_im * alternate
        ch_i[k] = sat_array(12, (x_re + 1) >> 1)
        ch_q[k] = sat_array(12, (x_im + 1) >> 1)

    ch_valid = valid[0:2 * outputs:2].copy()
    return ch_i, ch_q, ch_valid


# Lane

LANE_REGISTERS = (
    "c_i", "c_q", "c_v",
    "d0_i", "d0_q", "d1_i", "d1_q", "d2_i", "d2_q", "d3_i", "d3_q", "dv",
    "w", "clamp", "n", "h",
    "f1_v", "f1_on", "f1_mu", "f1_c0_i", "f1_c0_q", "f1_d3_i", "f1_d3_q",
    "f1_d2_i", "f1_d2_q", "f1_d1_i", "f1_d1_q",
    "f2_v", "f2_on", "f2_mu", "f2_c0_i", "f2_c0_q", "f2_e2_i", "f2_e2_q",
    "f2_d1_i", "f2_d1_q",
    "f3_v", "f3_on", "f3_mu", "f3_c0_i", "f3_c0_q", "f3_e1_i", "f3_e1_q",
    "f4_v", "f4_on", "f4_mu", "f4_c0_i", "f4_c0_q", "f4_q1_i", "f4_q1_q",
    "y_v", "y_on", "y_i", "y_q",
    "m_i", "m_q", "o_i", "o_q",
    "g", "g_v", "sym_i", "sym_q", "sym_v",
    "e", "e_v", "ted_err", "ted_valid",
    "p", "i", "r", "rv", "ted_int",
    "lock_count", "sts_lock",
)


class LaneConfig:
    def __init__(self, enable=1, rate=0x1199999A, kp=13, ki=13, lock_level=0):
        self.enable = enable
        self.rate = rate
        self.kp = kp
        self.ki = ki
        self.lock_level = lock_level


def lane_reset():
    return dict.fromkeys(LANE_REGISTERS, 0)


def lane_step(s, cfg, ch_i, ch_q, ch_valid, rate_val, rate_valid):
    """One clk_car edge: return the register values after the edge."""
    if not cfg.enable:
        return lane_reset()
    n = dict(s)

    # input and delay line
    n["c_i"] = ch_i
    n["c_q"] = ch_q
    n["c_v"] = ch_valid
    if s["c_v"]:
        n["d0_i"], n["d0_q"] = s["c_i"], s["c_q"]
        n["d1_i"], n["d1_q"] = s["d0_i"], s["d0_q"]
        n["d2_i"], n["d2_q"] = s["d1_i"], s["d1_q"]
        n["d3_i"], n["d3_q"] = s["d2_i"], s["d2_q"]
    n["dv"] = s["c_v"]

    # interval
    rate_term = s["r"] if s["rv"] else s["i"]
    interval = cfg.rate - s["p"] - rate_term
    if interval < ONE:
        n["w"], n["clamp"] = ONE, 1
    elif interval >= 1 << 32:
        n["w"], n["clamp"] = (1 << 32) - 1, 1
    else:
        n["w"], n["clamp"] = interval, 0

    # NCO and mu register
    strobe = 0
    if s["dv"]:
        if s["n"] < ONE:
            strobe = 1
            n["n"] = s["n"] + s["w"] - ONE
            n["h"] = s["h"] ^ 1
        else:
            n["n"] = s["n"] - ONE
    n["f1_v"] = strobe
    if strobe:
        n["f1_on"] = s["h"]
        n["f1_mu"] = (s["n"] >> 18) & 1023
        for a in ("_i", "_q"):
            x3, x2, x1, x0 = s["d3" + a], s["d2" + a], s["d1" + a], s["d0" + a]
            n["f1_d3" + a] = -x3 + 3 * x2 - 3 * x1 + x0
            n["f1_d2" + a] = x3 - 2 * x2 + x1
            n["f1_d1" + a] = -2 * x3 - 3 * x2 + 6 * x1 - x0
            n["f1_c0" + a] = x2

    # Farrow stages
    n["f2_v"] = s["f1_v"]
    if s["f1_v"]:
        mu = s["f1_mu"]
        n["f2_on"], n["f2_mu"] = s["f1_on"], mu
        for a in ("_i", "_q"):
            n["f2_e2" + a] = 3 * s["f1_d2" + a] + ((s["f1_d3" + a] * mu) >> 10)
            n["f2_d1" + a] = s["f1_d1" + a]
            n["f2_c0" + a] = s["f1_c0" + a]
    n["f3_v"] = s["f2_v"]
    if s["f2_v"]:
        mu = s["f2_mu"]
        n["f3_on"], n["f3_mu"] = s["f2_on"], mu
        for a in ("_i", "_q"):
            n["f3_e1" + a] = s["f2_d1" + a] + ((s["f2_e2" + a] * mu) >> 10)
            n["f3_c0" + a] = s["f2_c0" + a]
    n["f4_v"] = s["f3_v"]
    if s["f3_v"]:
        mu = s["f3_mu"]
        n["f4_on"], n["f4_mu"] = s["f3_on"], mu
        for a in ("_i", "_q"):
            n["f4_q1" + a] = (s["f3_e1" + a] * mu) >> 10
            n["f4_c0" + a] = s["f3_c0" + a]
    n["y_v"] = s["f4_v"]
    if s["f4_v"]:
        n["y_on"] = s["f4_on"]
        n["y_i"] = sat(12, s["f4_c0_i"] + ((s["f4_q1_i"] * 10923) >> 16))
        n["y_q"] = sat(12, s["f4_c0_q"] + ((s["f4_q1_q"] * 10923) >> 16))

    # Gardner detector
    on_time = s["y_v"] and s["y_on"]
    if s["y_v"] and not s["y_on"]:
        n["m_i"], n["m_q"] = s["y_i"], s["y_q"]
    n["g_v"] = 1 if on_time else 0
    n["sym_v"] = 1 if on_time else 0
    if on_time:
        n["g"] = s["m_i"] * (s["y_i"] - s["o_i"]) + s["m_q"] * (s["y_q"] - s["o_q"])
        n["o_i"], n["o_q"] = s["y_i"], s["y_q"]
        n["sym_i"], n["sym_q"] = s["y_i"], s["y_q"]
    n["e_v"] = s["g_v"]
    if s["g_v"]:
        n["e"] = sat(16, s["g"] >> 8)
    n["ted_err"] = s["e"]
    n["ted_valid"] = s["e_v"]

    # loop filter
    if s["e_v"]:
        e = s["e"]
        n["p"] = sat(32, e << cfg.kp)
        if not s["rv"]:
            n["i"] = sat(32, s["i"] + ((e << cfg.ki) >> 8))

    # lock score
    # sym still holds the on-time interpolant of the output in E, loaded two edges back
    present = max(abs(s["sym_i"]), abs(s["sym_q"])) >= LOCK_FLOOR
    if not s["c_v"]:
        n["lock_count"] = 0
    elif s["e_v"] and abs(s["e"]) >= cfg.lock_level:
        n["lock_count"] = 0
    elif s["e_v"] and present:
        n["lock_count"] = min(s["lock_count"] + 1, LOCK_FULL)
    elif s["e_v"]:
        n["lock_count"] = max(s["lock_count"] - LOCK_PENALTY, 0)
    n["sts_lock"] = n["lock_count"] >> 5
    if s["rv"]:
        n["i"] = s["r"]
    n["ted_int"] = s["i"]
    n["r"] = rate_val
    n["rv"] = rate_valid
    return n


# Bonding estimator

class BondConfig:
    def __init__(self, bonded=(0, 0, 0, 0), group=(0, 0, 0, 0), ki=(13, 13)):
        self.bonded = tuple(bonded)
        self.group = tuple(group)
        self.ki = tuple(ki)

    def members(self, lanes, g):
        return [j for j in range(4)
                if lanes[j].enable and self.bonded[j] and self.group[j] == g]


def bond_reset():
    return {"te": [0] * 4, "s": [0, 0], "r": [0, 0],
            "rate_val": [0] * 4, "rate_valid": [0] * 4}


def bond_step(s, cfg, lanes, ted_err, ted_valid):
    n = {"te": [ted_err[j] if ted_valid[j] else 0 for j in range(4)],
         "s": [0, 0], "r": [0, 0],
         "rate_val": list(s["rate_val"]), "rate_valid": [0] * 4}
    for g in range(2):
        members = cfg.members(lanes, g)
        if members:
            total = sum(s["te"][j] for j in members)
            n["s"][g] = (total * K_GROUP[len(members)]) >> 16
        n["r"][g] = sat(32, s["r"][g] + ((s["s"][g] << cfg.ki[g]) >> 8))
        for j in members:
            n["rate_val"][j] = s["r"][g]
            n["rate_valid"][j] = 1
    return n


# Lanes and estimator together, cycle 0 being the first clk_car cycle in which C holds output 0

def run_lanes(ch_i, ch_q, ch_valid, lanes, bond, drain=24, trace=None, hook=None, commits=None):
    """Return the symbol list of every lane as (cycle, i, q) tuples.

    The configuration was committed before output 0, with every group seeded from
    lanes in their reset state, so the estimates start at 0 with rate_valid set.
    commits maps a cycle to a new (lanes, bond) pair whose shadows load on that
    cycle's edge (a clk_q edge in the hardware); registers use them from the next edge.
    trace, if given, is a list of register names recorded per lane and cycle.
    hook(cycle, states, estimator) may modify the state after each edge.
    """
    states = [lane_reset() for _ in range(4)]
    estimator = bond_reset()
    for g in range(2):
        for j in bond.members(lanes, g):
            estimator["rate_valid"][j] = 1
            states[j]["rv"] = 1
    symbols = [[] for _ in range(4)]
    records = [[] for _ in range(4)] if trace else None
    outputs = len(ch_valid)
    commits = commits or {}

    for cycle in range(outputs + drain):
        if cycle < outputs:
            valid = int(ch_valid[cycle])
            inputs = [(int(ch_i[j][cycle]), int(ch_q[j][cycle]), valid) for j in range(4)]
        else:
            inputs = [(0, 0, 0)] * 4
        errors = [states[j]["ted_err"] for j in range(4)]
        error_valid = [states[j]["ted_valid"] for j in range(4)]
        integrals = [states[j]["ted_int"] for j in range(4)]
        rate_val = estimator["rate_val"]
        rate_valid = estimator["rate_valid"]
        states = [lane_step(states[j], lanes[j], *inputs[j], rate_val[j], rate_valid[j])
                  for j in range(4)]
        estimator = bond_step(estimator, bond, lanes, errors, error_valid)

        # commit: a group that had no members and gets some is seeded on this edge
        if cycle in commits:
            new_lanes, new_bond = commits[cycle]
            for g in range(2):
                joined = new_bond.members(new_lanes, g)
                if joined and not bond.members(lanes, g):
                    estimator["r"][g] = integrals[joined[0]]
            lanes, bond = new_lanes, new_bond

        if hook:
            hook(cycle, states, estimator)
        for j in range(4):
            if states[j]["sym_v"]:
                symbols[j].append((cycle, states[j]["sym_i"], states[j]["sym_q"]))
            if trace:
                records[j].append(tuple(states[j][name] for name in trace))
    if trace:
        return symbols, records
    return symbols


# Queue write side

def queue_entries(holdbacks):
    """Pair one lane's symbols into queue entries.

    holdbacks[c] is the hold-back in force when the symbol with count c left the lane.
    Returns (position, first count, second count, drop flag) for every entry written.
    Positions are not wrapped, and the queue never fills here.
    """
    entries = []
    last = None
    previous = None
    for count, holdback in enumerate(holdbacks):
        aligned = count - holdback
        if aligned < 0:
            previous = None
            continue
        if aligned % 2 == 0:
            previous = (count, aligned)
            continue

        # an odd symbol pairs only with the symbol directly before it, at an even position
        if previous is None or previous[0] != count - 1:
            previous = None
            continue
        position = aligned // 2
        previous = None
        if last is not None and position <= last:
            continue
        drop = last is not None and position > last + 1
        entries.append((position, count - 1, count, drop))
        last = position
    return entries
