"""Random stimulus and expected outputs of ins_bond, one line per clk_car cycle, from the plan's bonding estimator."""

import argparse
import random

K_GROUP = {1: 65536, 2: 32768, 3: 21845}


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def members(config, group):
    enable, bonded, lane_group = config[0], config[1], config[2]
    return [j for j in range(4) if enable >> j & 1 and bonded >> j & 1 and (lane_group >> j & 1) == group]


class Bond:
    """step() is one clk_car edge; every register takes its value from those before the edge."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.te = [0] * 4
        self.s = [0, 0]
        self.r = [0, 0]
        self.rate = [0] * 4
        self.valid = [0] * 4

    def step(self, config, ki, seed_lane, ted_err, ted_valid, ted_int):
        te = [ted_err[j] if ted_valid[j] else 0 for j in range(4)]
        s = [0, 0]
        r = [0, 0]
        rate = list(self.rate)
        valid = [0] * 4
        for g in range(2):
            group = members(config, g)
            if 1 <= len(group) <= 3:
                s[g] = (sum(self.te[j] for j in group) * K_GROUP[len(group)]) >> 16
            if seed_lane[g] is not None:
                r[g] = ted_int[seed_lane[g]]
            else:
                r[g] = sat32(self.r[g] + ((self.s[g] << ki[g]) >> 8))
            for j in group:
                rate[j] = self.r[g]
                valid[j] = 1
        self.te, self.s, self.r, self.rate, self.valid = te, s, r, rate, valid


def random_config(rng):
    """Enable, bonded and group masks with at most three members in a group."""
    while True:
        config = (rng.randrange(16), rng.randrange(16), rng.randrange(16))
        if len(members(config, 0)) <= 3 and len(members(config, 1)) <= 3:
            return config


def generate(seed, cycles):
    rng = random.Random(seed)
    bond = Bond()
    config = (0, 0, 0)
    ki = [0, 0]
    seed_lane = [None, None]
    mode = "random"
    reset_left = 4
    lines = []
    pending = None
    for cycle in range(cycles):
        # A commit is decided on a clk_q edge (even cycle) and loads on the
        # next one; seed_lane announces the forming groups in between.
        if pending is not None and cycle == pending[0]:
            config = pending[1]
            pending = None
            seed_lane = [None, None]
            mode = rng.choice(["random", "random", "high", "low", "sparse"])
        if pending is None and cycle % 2 == 0 and rng.random() < 0.01:
            new = random_config(rng)
            seed_lane = [members(new, g)[0] if members(new, g) and not members(config, g) else None
                         for g in range(2)]
            pending = (cycle + 2, new)
            ki = [rng.choice([0, 1, 8, 12, 15, rng.randrange(16)]) for _ in range(2)]
        if rng.random() < 0.002:
            reset_left = rng.randrange(1, 5)

        if mode == "high":
            ted_err = [32767] * 4
            ted_valid = [1] * 4
        elif mode == "low":
            ted_err = [-32768] * 4
            ted_valid = [1] * 4
        else:
            ted_err = [rng.choice([rng.randrange(-32768, 32768), rng.randrange(-300, 300), -32768, 32767])
                       for _ in range(4)]
            density = 0.1 if mode == "sparse" else 0.6
            ted_valid = [int(rng.random() < density) for _ in range(4)]
        ted_int = [rng.choice([rng.randrange(-(1 << 31), 1 << 31), -(1 << 31), (1 << 31) - 1])
                   for _ in range(4)]

        rst_n = 0 if reset_left else 1
        if reset_left:
            reset_left -= 1
            bond.clear()
        else:
            bond.step(config, ki, seed_lane, ted_err, ted_valid, ted_int)

        one_hot = [0 if lane is None else 1 << lane for lane in seed_lane]
        control = (rst_n << 31 | config[0] << 24 | config[1] << 20 | config[2] << 16
                   | ki[1] << 12 | ki[0] << 8 | one_hot[1] << 4 | one_hot[0])
        word = control
        for value in reversed(ted_err):
            word = word << 16 | (value & 0xFFFF)
        for value in reversed(ted_int):
            word = word << 32 | (value & 0xFFFFFFFF)
        for value in reversed(bond.rate):
            word = word << 32 | (value & 0xFFFFFFFF)
        word = word << 32 | sum(v << j for j, v in enumerate(ted_valid)) << 8 | sum(v << j for j, v in enumerate(bond.valid))
        lines.append("%096x" % word)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.output, "w") as handle:
        handle.write("\n".join(generate(args.seed, args.cycles)) + "\n")


if __name__ == "__main__":
    main()
