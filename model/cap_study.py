"""Study of the covariance cap: variants of the RLS engine against floating-point RLS.

Usage: python3 cap_study.py [--quick]

Prints the figures of the section "Choice of the cap" in doc/rls.rst. Each variant
differs from the model (sicmodel.rls) only in the cap, the division by lambda and the
forgetting floor; every other step is the model's own arithmetic.
"""

import argparse
import math
import sys

import numpy as np

from sicmodel.fixed import rne, sat
from sicmodel.rls import (P_BITS, TERMS, W_BITS, RlsEngine, clamp_s, cmul, cmul_conj_y, cround,
                          fp_add, norm, recip, satsym)


class Variant(RlsEngine):
    """One cap for P (release 1.4) or a cap for each row, and the steps that the model adds.

    cap: "matrix" or "row"; level: a row is at the cap above delta (1) or delta / 2 (2);
    scale: lambda held in g; floor: directional forgetting with any row at the cap (True)
    or only with every row there ("every"), when also nothing is scaled; raised: the cap
    of each row at no less than 2^(raised - s); spread: unless every row is at the cap, a
    row is at the cap when its diagonal lies 2^spread above the smallest, and only then.
    """

    cap = "matrix"
    level = 1
    scale = False
    floor = True
    raised = 0
    spread = 0

    def init(self, delta_exp, keep_w=False):
        super().init(delta_exp, keep_w)
        if not self.scale:
            self.p_exp = self.cap_exp

    def update(self, u, d_valid, d, s, thresh, adapt=True):
        s = clamp_s(s)
        lz = self.lz
        a_exp = self.p_exp - lz
        p_read = self.p_read()

        # scale
        if self.scale:
            l_raw = self.g_m * ((1 << s) - 1)
            renorm = rne(l_raw, s) < (1 << 23)
            lam = (rne(l_raw, s - 1), -25) if renorm else (rne(l_raw, s), -24)
        else:
            renorm = False
            lam = (((1 << s) - 1) << (24 - s), -24)

        # rows at the cap
        if self.cap == "matrix":
            cap_rows = (1 << TERMS) - 1 if a_exp >= self.cap_exp else 0
        else:
            cap_exp = max(self.cap_exp, self.raised - s - 20) if self.raised else self.cap_exp
            shift = a_exp - cap_exp - 22 + self.level - lam[1]
            cap_rows = sum(1 << i for i in range(TERMS)
                           if (p_read[i][i][0] << max(shift, 0)) > (lam[0] << max(-shift, 0)))
        every = self.floor == "every" and cap_rows == (1 << TERMS) - 1
        if self.spread and not every:
            smallest = min(p_read[i][i][0] for i in range(TERMS))
            cap_rows = sum(1 << i for i in range(TERMS) if p_read[i][i][0] >> self.spread > smallest)

        # pass a, q and gamma
        acc = [(sum(p[0] * v[0] - p[1] * v[1] for p, v in zip(row, u)),
                sum(p[0] * v[1] + p[1] * v[0] for p, v in zip(row, u))) for row in p_read]
        largest = 0
        for re, im in acc:
            largest |= abs(re) | abs(im)
        pi_shift = largest.bit_length() - 23
        pi = [(satsym(rne(re, pi_shift), 24), satsym(rne(im, pi_shift), 24)) for re, im in acc]
        pi_exp = a_exp - 17 + pi_shift
        y_re, y_im = self.pa_output(u)
        q_sum = sum(cmul_conj_y(u[i], pi[i])[0] for i in range(TERMS))
        if q_sum <= 0:
            self.init(self.delta_exp, keep_w=True)
            self.reloads += 1
            return None
        q_m, q_shift = norm(q_sum, 24)
        q_float = (q_m, pi_exp - 17 + q_shift)
        r_m, r_exp = recip(fp_add(lam, q_float))

        # directional forgetting
        c_m, c_exp = r_m, r_exp
        if every or (self.floor is True and cap_rows):
            if self.scale:
                quotient, remainder = divmod(self.g_m << 17, q_m)
                quotient += 2 * remainder > q_m or (2 * remainder == q_m and quotient & 1)
                a_fix = min(1 << 18, rne(quotient, max(-2, min(19, 23 + s + q_float[1]))))
            else:
                t_m, t_exp = recip(q_float)
                a_fix = min(1 << 18, rne(t_m, max(-2, min(18, s - 18 - t_exp))))
            product = r_m * ((1 << 18) - a_fix)
            if product == 0:
                c_m = 0
            else:
                c_m, c_shift = norm(product, 17)
                c_exp = r_exp - 18 + c_shift

        # pass e
        k = [(satsym(rne(x * c_m, 23), 18), satsym(rne(y * c_m, 23), 18)) for x, y in pi]
        t_shift = max(16, min(44, a_exp - (pi_exp + c_exp + 23 + pi_exp)))
        inverse = ((1 << s) + 1) * ((1 << (2 * s)) + 1)
        inverse_root = round(2**40 / math.sqrt(1 - 2.0**-s))
        largest = 0
        for i in range(TERMS):
            for j in range(i, TERMS):
                t = cround(cmul_conj_y(k[i], pi[j]), t_shift)
                x = (p_read[i][j][0] - t[0], p_read[i][j][1] - t[1])
                rows = (cap_rows >> i & 1) + (cap_rows >> j & 1)
                if self.scale:
                    if rows and not every:
                        num, den = ((1, s) if rows == 2 else
                                    ((1 << (2 * s + 3)) + (1 << (s + 1)) + 1, 3 * s + 4))
                        x = (x[0] - rne(x[0] * num, den), x[1] - rne(x[1] * num, den))
                elif rows == 0:
                    x = (rne(x[0] * inverse, 3 * s), rne(x[1] * inverse, 3 * s))
                elif rows == 1:
                    x = (rne(x[0] * inverse_root, 40), rne(x[1] * inverse_root, 40))
                y = (satsym(x[0], P_BITS), satsym(x[1], P_BITS))
                if i == j:
                    y = (y[0], 0)
                self.p[i][j] = y
                self.p[j][i] = (y[0], -y[1])
                largest |= abs(y[0]) | abs(y[1])
        if self.scale:
            self.p_exp = a_exp + int(renorm and not every)
            self.g_m = self.g_m if every else lam[0]
            self.lz = 22 - largest.bit_length()
        else:
            self.p_exp = a_exp
            self.lz = max(22 - largest.bit_length(), a_exp - self.cap_exp)

        # coefficients
        e_re = satsym(rne((d[0] << 17) - y_re, 16), 18)
        e_im = satsym(rne((d[1] << 17) - y_im, 16), 18)
        rho = (rne(e_re * r_m, 17), rne(-e_im * r_m, 17))
        w_shift = max(-20, min(44, -(pi_exp + r_exp + 16)))
        self.w = [(sat(w[0] + sat(step[0], 20), W_BITS), sat(w[1] + sat(step[1], 20), W_BITS))
                  for w, step in ((w, cround(cmul(p, rho), w_shift)) for w, p in zip(self.w, pi))]
        return cap_rows


VARIANTS = {
    "one cap for the matrix (release 1.4)": dict(cap="matrix", scale=False, floor=True),
    "row cap, division by lambda in each entry": dict(cap="row", scale=False, floor=False),
    "row cap, lambda held in g": dict(cap="row", scale=True, floor=False),
    "as above, forgetting with any row at the cap": dict(cap="row", scale=True, floor=True),
    "as above, forgetting with every row at the cap": dict(cap="row", scale=True, floor="every"),
    "as above, rows at the cap from delta / 2 (c9ffd6d)": dict(cap="row", level=2, scale=True,
                                                                  floor="every"),
    "as above, cap raised to 2^(22 - s)": dict(cap="row", level=2, scale=True, floor="every",
                                                raised=22),
    "every row from delta / 2, a row 2^14 above the smallest (model)": dict(
        cap="row", level=2, scale=True, floor="every", spread=14),
}
MODEL = "every row from delta / 2, a row 2^14 above the smallest (model)"


def make(name, delta_exp):
    engine = type("Engine", (Variant,), VARIANTS[name])(delta_exp=delta_exp)
    engine.init(delta_exp)
    return engine


def quantise_u(values):
    return [(int(np.clip(round(v.real * 2**17), -131071, 131071)),
             int(np.clip(round(v.imag * 2**17), -131071, 131071))) for v in values]


def tracking(name, s, delta_exp, updates=3000, change=1500, seed=1):
    """Case 2: terms 0-7 excited, 8-11 zero; norm of w - w_true for the variant and float RLS."""
    rng = np.random.default_rng(seed)
    engine = make(name, delta_exp)
    lam = 1 - 2.0**-s
    p = np.eye(TERMS, dtype=complex) * 2.0**delta_exp
    w_float = np.zeros(TERMS, dtype=complex)
    truth = np.zeros(TERMS, dtype=complex)
    model_error, float_error = [], []
    for n in range(updates):
        if n in (0, change):
            truth[:8] = (rng.normal(size=8) + 1j * rng.normal(size=8)) * 0.1
        drawn = np.zeros(TERMS, dtype=complex)
        drawn[:8] = (rng.normal(size=8) + 1j * rng.normal(size=8)) * 0.3 / math.sqrt(2)
        u = quantise_u(drawn)
        u_value = np.array([complex(*x) for x in u]) / 2**17
        noise = (rng.normal() + 1j * rng.normal()) * 1e-4 / math.sqrt(2)
        d_value = np.vdot(truth, u_value) + noise
        d = (int(np.clip(round(d_value.real * 2**15), -32767, 32767)),
             int(np.clip(round(d_value.imag * 2**15), -32767, 32767)))
        pi = p @ u_value
        gain = pi / (lam + np.real(np.vdot(u_value, pi)))
        w_float = w_float + gain * np.conj(complex(*d) / 2**15 - np.vdot(w_float, u_value))
        p = (p - np.outer(gain, np.conj(pi))) / lam
        p = (p + p.conj().T) / 2
        engine.update(u, True, d, s, 0)
        w_model = np.array([complex(*x) for x in engine.w]) / 2**15
        model_error.append(np.linalg.norm(w_model - truth))
        float_error.append(np.linalg.norm(w_float - truth))
    return np.array(model_error), np.array(float_error), engine.reloads


def weak_terms(name, s, delta_exp, updates=1200, change=600, seed=5):
    """Case 1 at -20 dBFS, g3 = g5 = 3: mean norm of w - w_true over updates 500 to 600 and
    1,000 to 1,200 for the variant and float RLS."""
    sys.path.insert(0, "tests")
    from test_tracking import FloatRls, basis_case, observation
    from test_rls import to_complex
    draw_u, draw_w, rng = basis_case(-20, seed)
    engine = make(name, delta_exp)
    reference = FloatRls(2.0**delta_exp, s)
    truth = draw_w()
    model_error, float_error = [], []
    for n in range(updates):
        if n == change:
            truth = draw_w()
        u = draw_u()
        d = observation(rng, truth, u)
        reference.update(to_complex(u, 17), complex(*d) / 2**15)
        engine.update(u, True, d, s, 0)
        model_error.append(np.linalg.norm(to_complex(engine.w, 15) - truth))
        float_error.append(np.linalg.norm(reference.w - truth))
    windows = ((500, 600), (1000, 1200))
    return [(np.mean(model_error[a:b]), np.mean(float_error[a:b])) for a, b in windows]


def tone(name, s, delta_exp, updates=3000, before=0):
    """Single tone at -20 dBFS through the basis generator, after 'before' updates of case 1
    at -10 dBFS.

    Returns the mean q over the last 100 updates in units of 2^-s, the largest diagonal in
    units of delta, the smallest eigenvalue in LSB of delta 2^-21 and the reloads.
    """
    sys.path.insert(0, "tests")
    from test_rls import Link
    from test_tracking import basis_case, observation
    engine = make(name, delta_exp)
    draw_u, draw_w, rng = basis_case(-10, 3)
    truth = draw_w()
    for _ in range(before):
        u = draw_u()
        engine.update(u, True, observation(rng, truth, u), s, 0)
    link = Link(-20, 7, 7, tone=0.37)
    ratios = []
    largest = 0.0
    smallest = math.inf
    reloads = 0
    for n in range(updates):
        u, d, _ = link.draw()
        p_true = np.array([[engine.p_value(i, j) for j in range(TERMS)] for i in range(TERMS)])
        if not engine.scale:
            p_true *= engine.g_m * 2.0**-24
        u_value = np.array([complex(*x) for x in u]) / 2**17
        if n >= updates - 100:
            ratios.append(np.real(np.vdot(u_value, p_true @ u_value)) * 2.0**s)
        largest = max(largest, max(p_true[i, i].real for i in range(TERMS)) / 2.0**delta_exp)
        if n % 10 == 0:
            smallest = min(smallest, np.linalg.eigvalsh(p_true)[0] / 2.0**(delta_exp - 21))
        reloads += engine.update(u, True, d, s, 1) is None
    return float(np.mean(ratios)), largest, smallest, reloads


def check_model(updates=400):
    """The variant with the model's settings must give the model's P and w exactly."""
    sys.path.insert(0, "tests")
    from test_rls import Link
    for delta_exp, s, link in ((12, 8, Link(-20, 7, 7, seed=4)), (8, 10, Link(-20, 7, 7, tone=0.37))):
        variant = make(MODEL, delta_exp)
        model = RlsEngine(delta_exp=delta_exp)
        for _ in range(updates):
            u, d, _ = link.draw()
            variant.update(u, True, d, s, 1)
            model.update(u, True, d, s, 1)
            if (variant.p, variant.w, variant.g_m) != (model.p, model.w, model.g_m):
                sys.exit("the study's variant of the model differs from sicmodel.rls")
    print(f"the variant '{MODEL}' equals sicmodel.rls over {updates} updates of two inputs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="s = 8 only")
    args = parser.parse_args()
    check_model()
    width = max(len(name) for name in VARIANTS)
    points = (200, 500, 1000)
    print("case 2, norm of w - w_true at +200/+500/+1000 updates and mean before the change,")
    print("variant/floating point; pass: each at most 1.25 times floating point plus 0.002")
    for s in (8,) if args.quick else (4, 8, 12):
        for delta_exp in (8, 12):
            for name in VARIANTS:
                model, reference, reloads = tracking(name, s, delta_exp)
                figures = [(model[1500 + n], reference[1500 + n]) for n in points]
                figures.append((model[1400:1500].mean(), reference[1400:1500].mean()))
                verdict = all(a <= 1.25 * b + 0.002 for a, b in figures)
                print(f"s={s:2d} delta=2^{delta_exp:<2d} {name:{width}s} "
                      + " ".join(f"{a:.4f}/{b:.4f}" for a, b in figures)
                      + ("  pass" if verdict else "  fail") + f"  reloads {reloads}")
    print("case 1 at -20 dBFS, mean norm of w - w_true over updates 500 to 600 and 1,000 to 1,200,")
    print("variant/floating point")
    for s, delta_exp in ((4, 8), (4, 12), (8, 8)):
        for name in VARIANTS:
            figures = weak_terms(name, s, delta_exp)
            verdict = all(a <= 1.25 * b + 0.002 for a, b in figures)
            print(f"s={s:2d} delta=2^{delta_exp:<2d} {name:{width}s} "
                  + " ".join(f"{a:.4f}/{b:.4f}" for a, b in figures)
                  + ("  pass" if verdict else "  fail"))
    print("single tone at -20 dBFS over 3,000 updates: mean q over the last 100 in units of")
    print("2^-s, largest diagonal in units of delta, smallest eigenvalue in LSB, reloads")
    for s, delta_exp in ((8, 4), (8, 8), (8, 12), (10, 12)):
        for name in VARIANTS:
            ratio, largest, smallest, reloads = tone(name, s, delta_exp)
            print(f"s={s:2d} delta=2^{delta_exp:<2d} {name:{width}s} q {ratio:8.3f}  "
                  f"diagonal {largest:.6f}  eigenvalue {smallest:12.1f}  reloads {reloads}")
    print("the same tone after 1,500 updates of case 1 at -10 dBFS")
    for s, delta_exp in ((8, 8), (8, 12), (12, 8)):
        for name in VARIANTS:
            ratio, largest, smallest, reloads = tone(name, s, delta_exp, before=1500)
            print(f"s={s:2d} delta=2^{delta_exp:<2d} {name:{width}s} q {ratio:8.3f}  "
                  f"diagonal {largest:.6f}  eigenvalue {smallest:12.1f}  reloads {reloads}")


if __name__ == "__main__":
    main()
