from dataclasses import dataclass, field

from sicmodel.fixed import rne, sat

TERMS = 12
ROWS_PER_BANK = TERMS // 2
WORDS_PER_BANK = ROWS_PER_BANK * TERMS
P_ONE = 1 << 21
G_ONE_HALF = 1 << 23
P_BITS = 24
SPREAD = 14
W_BITS = 18

# schedule in clk cycles, counted from the capture cycle (cycle 0, the frame_start of a
# window whose index is 3 modulo 16)
CAPTURE_WINDOW_MOD16 = 3
FREEZE_SAMPLE_CYCLE = -1
THRESH_DECISION_CYCLE = 18
Q_DECISION_CYCLE = 97
D_READ_WINDOW_OFFSET = 8
D_READ_FRAME_CYCLE = 8
D_READ_CYCLE = 16 * D_READ_WINDOW_OFFSET + D_READ_FRAME_CYCLE
OBS_READ_LATENCY = 3
D_DECISION_CYCLE = D_READ_CYCLE + OBS_READ_LATENCY + 1
E_START = 155
E_LAST_WRITE_OFFSET = 83
UPDATE_CYCLES = E_START + E_LAST_WRITE_OFFSET
W_LAST_UPDATE_CYCLE = 166

# status pulses are seen one cycle after their decision
SKIP_PULSE_AT_CAPTURE = 1
SKIP_PULSE_THRESHOLD = THRESH_DECISION_CYCLE + 1
SKIP_PULSE_RELOAD = Q_DECISION_CYCLE + 1
SKIP_PULSE_OBSERVATION = D_DECISION_CYCLE + 1
DONE_PULSE_OFFSET = 1

# initialisation pass, counted from the cycle of the restart pulse; the core reset acts as a
# restart pulse in its last cycle, and a reload takes the pass at Q_DECISION_CYCLE
INIT_WRITES = WORDS_PER_BANK
RESTART_TAKE_DELAY = 1
INIT_FIRST_WRITE_AFTER_TAKE = 2
INIT_LAST_WRITE_AFTER_TAKE = INIT_FIRST_WRITE_AFTER_TAKE + INIT_WRITES - 1
INIT_BUSY_AFTER_TAKE = INIT_WRITES
OBS_DELAY_MAX = 240


def satsym(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, value))


def clamp_s(s):
    return max(4, min(12, s))


def norm(value, bits):
    """Round a positive integer to a mantissa in [2^(bits-1), 2^bits); return (m, e)."""
    shift = value.bit_length() - bits
    m = rne(value, shift)
    if m >> bits:
        m >>= 1
        shift += 1
    return m, shift


def fp_add(a, b, bits=24):
    """Correctly rounded sum of two positive floats (m, e)."""
    low = min(a[1], b[1])
    total = (a[0] << (a[1] - low)) + (b[0] << (b[1] - low))
    m, shift = norm(total, bits)
    return m, low + shift


def recip(f):
    """1/f for f = (m, e), m in [2^23, 2^24): mantissa in [2^16, 2^17), rounded half to even."""
    m, e = f
    quotient, remainder = divmod(1 << 40, m)
    if 2 * remainder > m or (2 * remainder == m and quotient & 1):
        quotient += 1
    exponent = -40 - e
    if quotient >> 17:
        quotient >>= 1
        exponent += 1
    return quotient, exponent


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def cmul_conj_y(x, y):
    """x * conj(y)."""
    return (x[0] * y[0] + x[1] * y[1], x[1] * y[0] - x[0] * y[1])


def cround(z, shift):
    return (rne(z[0], shift), rne(z[1], shift))


@dataclass
class UpdateResult:
    status: str
    cycles: int = 0
    cap_rows: int = 0
    q: int = 0
    q_exponent: int = 0

    @property
    def decision_cycle(self):
        """Last cycle in which a restart take still abandons this update."""
        return {"done": self.cycles, "skip": THRESH_DECISION_CYCLE, "reload": Q_DECISION_CYCLE,
                "abandon": D_DECISION_CYCLE}.get(self.status, 0)


@dataclass
class RlsEngine:
    delta_exp: int = 8
    p: list = field(default_factory=list)
    p_exp: int = 0
    lz: int = 0
    w: list = field(default_factory=list)
    g_m: int = G_ONE_HALF
    reloads: int = 0

    def __post_init__(self):
        self.init(self.delta_exp)

    @property
    def cap_exp(self):
        return self.delta_exp - 21

    def init(self, delta_exp, keep_w=False):
        self.delta_exp = delta_exp
        self.p = [[(P_ONE if i == j else 0, 0) for j in range(TERMS)] for i in range(TERMS)]
        self.p_exp = self.cap_exp - 1
        self.lz = 0
        self.g_m = G_ONE_HALF
        if not keep_w:
            self.w = [(0, 0)] * TERMS

    def p_read(self):
        if self.lz >= 0:
            scale = 1 << self.lz
            return [[(re * scale, im * scale) for re, im in row] for row in self.p]
        return [[cround(z, -self.lz) for z in row] for row in self.p]

    def p_value(self, i, j):
        """Entry (i, j) of P = M * 2^e_P / g."""
        re, im = self.p[i][j]
        scale = 2.0 ** self.p_exp / (self.g_m * 2.0**-24)
        return complex(re * scale, im * scale)

    def is_hermitian(self):
        for i in range(TERMS):
            if self.p[i][i][1] != 0:
                return False
            for j in range(i + 1, TERMS):
                a = self.p[i][j]
                b = self.p[j][i]
                if a[0] != b[0] or a[1] != -b[1]:
                    return False
        return True

    def pa_output(self, u):
        """w^H u in units of 2^-32."""
        re = 0
        im = 0
        for wj, uj in zip(self.w, u):
            re += wj[0] * uj[0] + wj[1] * uj[1]
            im += wj[0] * uj[1] - wj[1] * uj[0]
        return re, im

    def update(self, u, d_valid, d, s, thresh, adapt=True):
        s = clamp_s(s)

        # capture checks
        if not adapt:
            return UpdateResult("frozen")
        uu = sum(x * x + y * y for x, y in u)
        if (uu >> 18) < thresh:
            return UpdateResult("skip")

        # forgetting scale: L = lambda * g, renormalised to [1/2, 1) when it falls below 1/2
        lz = self.lz
        a_exp = self.p_exp - lz
        l_raw = self.g_m * ((1 << s) - 1)
        renorm = rne(l_raw, s) < G_ONE_HALF
        l_float = (rne(l_raw, s - 1), -25) if renorm else (rne(l_raw, s), -24)

        # pass a
        p_shifted = self.p_read()
        # every row is at the cap when each diagonal divided by lambda would pass delta / 2:
        # D_i * 2^(e_A - e_cap - 20 - e_L) > L_m; otherwise row i is at the cap when its
        # diagonal lies 2^SPREAD or more above the smallest
        diagonal = [p_shifted[i][i][0] for i in range(TERMS)]
        cap_shift = a_exp - self.cap_exp - 20 - l_float[1]
        every_row = all(cap_shift >= 1 and d > (l_float[0] >> cap_shift) for d in diagonal)
        smallest = min(diagonal)
        cap_rows = 0
        for i in range(TERMS):
            if every_row or diagonal[i] >> SPREAD > smallest:
                cap_rows |= 1 << i
        acc = []
        for row in p_shifted:
            re = 0
            im = 0
            for (pr, pi_), (ur, ui) in zip(row, u):
                re += pr * ur - pi_ * ui
                im += pr * ui + pi_ * ur
            acc.append((re, im))
        largest = 0
        for re, im in acc:
            largest |= abs(re) | abs(im)
        pi_shift = largest.bit_length() - 23
        pi = [(satsym(rne(re, pi_shift), 24), satsym(rne(im, pi_shift), 24)) for re, im in acc]
        pi_exp = a_exp - 17 + pi_shift
        y_re, y_im = self.pa_output(u)

        # step b: P is indefinite when q or a diagonal is not positive
        q_sum = sum(cmul_conj_y(u[i], pi[i])[0] for i in range(TERMS))
        if q_sum <= 0 or smallest <= 0:
            self.init(self.delta_exp, keep_w=True)
            self.reloads += 1
            return UpdateResult("reload", cap_rows=cap_rows, q=q_sum, q_exponent=pi_exp - 17)
        q_m, q_shift = norm(q_sum, 24)
        q_float = (q_m, pi_exp - 17 + q_shift)
        gamma = fp_add(l_float, q_float)

        # step c
        r_m, r_exp = recip(gamma)
        # directional forgetting while every row is at the cap: alpha = max(0, 1 - 2^-s / q)
        # with q = q_s / g, so 2^-s / q = g_m 2^(-24 - s) / q_s; alpha = 1 otherwise
        quotient, remainder = divmod(self.g_m << 17, q_float[0])
        if 2 * remainder > q_float[0] or (2 * remainder == q_float[0] and quotient & 1):
            quotient += 1
        a_shift = max(-2, min(19, 23 + s + q_float[1]))
        a_fix = min(1 << 18, rne(quotient, a_shift))
        if not every_row:
            a_fix = 0
        alpha = (1 << 18) - a_fix
        product = r_m * alpha
        if product == 0:
            c_m, c_exp = 0, r_exp
        else:
            c_m, c_shift = norm(product, 17)
            c_exp = r_exp - 18 + c_shift

        # observation sample
        if not d_valid:
            return UpdateResult("abandon", cap_rows=cap_rows, q=q_sum, q_exponent=pi_exp - 17)

        # step d
        k = [(satsym(rne(x * c_m, 23), 18), satsym(rne(y * c_m, 23), 18)) for x, y in pi]
        k_exp = pi_exp + c_exp + 23

        # pass e: Y = X - rne(X * z), z = 0 (no row at the cap, or every row), 1 - lambda
        # (both rows) or 1 - lambda^(1/2) to three terms of its series (one row)
        t_shift = max(16, min(44, a_exp - (k_exp + pi_exp)))
        z_both = (1, s)
        z_one = ((1 << (2 * s + 3)) + (1 << (s + 1)) + 1, 3 * s + 4)
        largest = 0
        for i in range(TERMS):
            for j in range(i, TERMS):
                t = cround(cmul_conj_y(k[i], pi[j]), t_shift)
                x = (p_shifted[i][j][0] - t[0], p_shifted[i][j][1] - t[1])
                rows = (cap_rows >> i & 1) + (cap_rows >> j & 1)
                if rows and not every_row:
                    num, den = z_both if rows == 2 else z_one
                    x = (x[0] - rne(x[0] * num, den), x[1] - rne(x[1] * num, den))
                y = (satsym(x[0], P_BITS), satsym(x[1], P_BITS))
                if i == j:
                    y = (y[0], 0)
                self.p[i][j] = y
                self.p[j][i] = (y[0], -y[1])
                largest |= abs(y[0]) | abs(y[1])
        # with every row at the cap nothing grows, so P keeps its scale and needs no rounding
        if every_row:
            self.p_exp = a_exp
        else:
            self.p_exp = a_exp + int(renorm)
            self.g_m = l_float[0]
        self.lz = 22 - largest.bit_length()

        # step f
        e_re = satsym(rne((d[0] << 17) - y_re, 16), 18)
        e_im = satsym(rne((d[1] << 17) - y_im, 16), 18)
        rho = (rne(e_re * r_m, 17), rne(-e_im * r_m, 17))
        w_shift = max(-20, min(44, -(pi_exp + r_exp + 16)))
        w_new = []
        for j in range(TERMS):
            step = cround(cmul(pi[j], rho), w_shift)
            w_new.append((sat(self.w[j][0] + sat(step[0], 20), W_BITS),
                          sat(self.w[j][1] + sat(step[1], 20), W_BITS)))
        self.w = w_new

        return UpdateResult("done", cycles=UPDATE_CYCLES, cap_rows=cap_rows, q=q_sum, q_exponent=pi_exp - 17)


def obs_window(capture_index, obs_delay):
    """Window number of the observation entry paired with the capture in window capture_index."""
    return (capture_index + 4 - min(obs_delay, OBS_DELAY_MAX)) % 256
