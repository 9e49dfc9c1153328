"""Cycle-exact model of ins_lane for its unit test, written from the lane arithmetic of the plan."""

MASK32 = (1 << 32) - 1
ONE = 1 << 28


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Lane:
    """One call of step() is one clk_car edge; every register is updated from the values before it."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.c = (0, 0, 0)
        self.d = [(0, 0)] * 4
        self.dv = 0
        self.r = 0
        self.rv = 0
        self.w = 0
        self.clamp = 0
        self.n = 0
        self.h = 0
        self.f1 = None
        self.f2 = None
        self.f3 = None
        self.f4 = None
        self.y = None
        self.m = (0, 0)
        self.sym = (0, 0)
        self.sym_valid = 0
        self.g = 0
        self.g_valid = 0
        self.e = 0
        self.e_valid = 0
        self.ted_err = 0
        self.ted_valid = 0
        self.p = 0
        self.i = 0
        self.ted_int = 0
        self.lock_count = 0

    def outputs(self):
        return {
            "sym_i": self.sym[0] & 0xFFF,
            "sym_q": self.sym[1] & 0xFFF,
            "sym_valid": self.sym_valid,
            "ted_err": self.ted_err & 0xFFFF,
            "ted_valid": self.ted_valid,
            "ted_int": self.ted_int & MASK32,
            "sts_lock": self.lock_count >> 5,
            "sts_clamp": self.clamp,
        }

    @staticmethod
    def farrow_first(d, mu):
        rails = []
        for k in range(2):
            x0, x1, x2, x3 = (d[j][k] for j in range(4))
            d3 = -x3 + 3 * x2 - 3 * x1 + x0
            d2 = x3 - 2 * x2 + x1
            d1 = -2 * x3 - 3 * x2 + 6 * x1 - x0
            rails.append((d3, d2, d1, x2))
        return rails

    def step(self, rst_n, enable, ch_i, ch_q, ch_valid, rate_val, rate_valid, cfg_rate, kp, ki, lock_level):
        if not rst_n or not enable:
            self.clear()
            return

        # input and delay line
        c = (signed(ch_i, 12), signed(ch_q, 12), ch_valid)
        if self.c[2]:
            d = [(self.c[0], self.c[1])] + self.d[:3]
        else:
            d = self.d
        dv = self.c[2]
        r = signed(rate_val, 32)
        rv = rate_valid

        # interval
        i_eff = self.r if self.rv else self.i
        total = cfg_rate - self.p - i_eff
        if total < ONE:
            w, clamp = ONE, 1
        elif total > MASK32:
            w, clamp = MASK32, 1
        else:
            w, clamp = total, 0

        # NCO and strobe
        n, h, f1 = self.n, self.h, None
        if self.dv:
            if self.n < ONE:
                mu = (self.n >> 18) & 0x3FF
                f1 = (self.farrow_first(self.d, mu), mu, self.h)
                n = (self.n + self.w - ONE) & MASK32
                h = self.h ^ 1
            else:
                n = self.n - ONE

        # Farrow stages
        f2 = None
        if self.f1:
            rails, mu, ontime = self.f1
            f2 = ([(3 * d2 + ((d3 * mu) >> 10), d1, c0) for d3, d2, d1, c0 in rails], mu, ontime)
        f3 = None
        if self.f2:
            rails, mu, ontime = self.f2
            f3 = ([(d1 + ((e2 * mu) >> 10), c0) for e2, d1, c0 in rails], mu, ontime)
        f4 = None
        if self.f3:
            rails, mu, ontime = self.f3
            f4 = ([((e1 * mu) >> 10, c0) for e1, c0 in rails], ontime)
        y = None
        if self.f4:
            rails, ontime = self.f4
            y = (tuple(sat(c0 + ((q1 * 10923) >> 16), 12) for q1, c0 in rails), ontime)

        # Gardner detector and symbol
        m, sym, sym_valid = self.m, self.sym, 0
        g, g_valid = self.g, 0
        if self.y:
            value, ontime = self.y
            if ontime:
                g = self.m[0] * (value[0] - self.sym[0]) + self.m[1] * (value[1] - self.sym[1])
                g_valid = 1
                sym = value
                sym_valid = 1
            else:
                m = value
        e, e_valid = self.e, 0
        if self.g_valid:
            e = sat(self.g >> 8, 16)
            e_valid = 1
        ted_err = self.e
        ted_valid = self.e_valid

        # loop filter
        p, i = self.p, self.i
        if self.e_valid:
            p = sat(self.e << kp, 32)

        # lock score
        lock_count = self.lock_count
        present = max(abs(self.sym[0]), abs(self.sym[1])) >= 64
        if not self.c[2]:
            lock_count = 0
        elif self.e_valid and abs(self.e) >= lock_level:
            lock_count = 0
        elif self.e_valid and present:
            lock_count = min(self.lock_count + 1, 63)
        elif self.e_valid:
            lock_count = max(self.lock_count - 4, 0)
        if self.rv:
            i = self.r
        elif self.e_valid:
            i = sat(self.i + ((self.e << ki) >> 8), 32)
        ted_int = self.i

        self.c, self.d, self.dv = c, d, dv
        self.r, self.rv = r, rv
        self.w, self.clamp = w, clamp
        self.n, self.h = n, h
        self.f1, self.f2, self.f3, self.f4, self.y = f1, f2, f3, f4, y
        self.m, self.sym, self.sym_valid = m, sym, sym_valid
        self.g, self.g_valid = g, g_valid
        self.e, self.e_valid = e, e_valid
        self.ted_err, self.ted_valid = ted_err, ted_valid
        self.p, self.i, self.ted_int = p, i, ted_int
        self.lock_count = lock_count
