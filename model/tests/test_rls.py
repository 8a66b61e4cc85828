import math

import numpy as np
import pytest

from sicmodel.fixed import rne, sat
from sicmodel.rls import G_ONE_HALF, RlsEngine, TERMS, fp_add, norm, recip

PA_TRUTH = np.array([0.9, 0.12 - 0.05j, -0.04 + 0.02j, 0.01,
                     -0.15 + 0.05j, 0.03j, 0.01, 0.0,
                     0.05, -0.01j, 0.0, 0.0])


def basis_terms(xi, xq, g3, g5):
    p2 = xi * xi + xq * xq
    a3 = min(rne(p2 << g3, 15), (1 << 17) - 1)
    a5_root = min(rne(p2 << g5, 15), (1 << 17) - 1)
    a5 = min(rne(a5_root * a5_root, 15), (1 << 17) - 1)
    b1 = (xi << 2, xq << 2)
    b3 = (sat(rne(xi * a3, 13), 18), sat(rne(xq * a3, 13), 18))
    b5 = (sat(rne(xi * a5, 13), 18), sat(rne(xq * a5, 13), 18))
    return b1, b3, b5


def quantise(samples):
    i = np.clip(np.round(samples.real * 2**15), -32768, 32767).astype(int)
    q = np.clip(np.round(samples.imag * 2**15), -32768, 32767).astype(int)
    return i, q


def basis_vector(xi, xq, n, g3, g5):
    u = [None] * TERMS
    for delay in range(4):
        terms = basis_terms(int(xi[n - delay]), int(xq[n - delay]), g3, g5)
        for order in range(3):
            u[4 * order + delay] = terms[order]
    return u


def to_complex(vector, scale):
    return np.array([complex(re, im) for re, im in vector]) / 2.0**scale


def q_value(result):
    return result.q * 2.0**result.q_exponent


class Link:
    """Memory-polynomial PA with additive noise, sampled once per capture."""

    def __init__(self, level_dbfs, g3, g5, snr_db=50.0, seed=1, tone=None):
        self.rng = np.random.default_rng(seed)
        self.sigma = 10 ** (level_dbfs / 20)
        self.snr_db = snr_db
        self.g3 = g3
        self.g5 = g5
        self.tone = tone
        self.n = 0

    def draw(self):
        if self.tone is None:
            x = self.rng.normal(size=4) + 1j * self.rng.normal(size=4)
            x *= self.sigma / math.sqrt(2)
        else:
            times = np.arange(self.n - 3, self.n + 1)[::-1]
            x = self.sigma * np.exp(1j * self.tone * times)
        self.n += 16
        xi, xq = quantise(x[::-1])
        u = basis_vector(xi, xq, 3, self.g3, self.g5)
        noise_rms = self.sigma * 10 ** (-self.snr_db / 20)
        noise = (self.rng.normal() + 1j * self.rng.normal()) * noise_rms / math.sqrt(2)
        clean = np.dot(PA_TRUTH, to_complex(u, 17))
        d = quantise(np.array([clean + noise]))
        return u, (int(d[0][0]), int(d[1][0])), abs(noise) ** 2

    def error_power(self, engine, u, d):
        y_re, y_im = engine.pa_output(u)
        e = complex(d[0] * 2**17 - y_re, d[1] * 2**17 - y_im) / 2.0**32
        return abs(e) ** 2


def run_link(engine, link, updates, s, thresh=1):
    errors = []
    noises = []
    results = []
    for _ in range(updates):
        u, d, noise = link.draw()
        errors.append(link.error_power(engine, u, d))
        noises.append(noise)
        results.append(engine.update(u, True, d, s, thresh))
    return np.array(errors), np.array(noises), results


def test_float_helpers():
    assert norm(3 << 40, 24) == (3 << 22, 18)
    assert norm((1 << 24) - 1, 24) == ((1 << 24) - 1, 0)
    assert norm((1 << 25) - 1, 24) == (1 << 23, 2)
    lam = (((1 << 8) - 1) << 16, -24)
    assert fp_add(lam, (1 << 23, -24 - 10)) == (((1 << 8) - 1) * (1 << 16) + (1 << 13), -24)
    assert recip((1 << 23, 0)) == (1 << 16, -39)
    m, e = recip((3 << 22, -24))
    assert abs(m * 2.0**e - 1 / 0.75) < 2**-16


def test_hermitian_after_10000_updates():
    engine = RlsEngine(delta_exp=8)
    link = Link(-20, 7, 7, seed=2)
    for n in range(10_000):
        u, d, _ = link.draw()
        assert engine.update(u, True, d, 4, 1).status == "done"
    assert engine.is_hermitian()
    assert max(abs(engine.p[i][i][0]) for i in range(TERMS)) >= 1 << 21


def test_zero_input_then_convergence():
    engine = RlsEngine(delta_exp=12)
    zero = [(0, 0)] * TERMS
    for _ in range(3000):
        assert engine.update(zero, True, (0, 0), 4, 1).status == "skip"
    assert (engine.p_exp, engine.lz, engine.g_m) == (engine.cap_exp - 1, 0, G_ONE_HALF)
    assert engine.p == RlsEngine(delta_exp=12).p
    assert all(engine.p_value(i, i) == 2**12 for i in range(TERMS))
    errors, noises, _ = run_link(engine, Link(-20, 7, 7), 300, 4)
    assert errors[:5].mean() > 1000 * noises.mean()
    # misadjustment at s = 4 is about 1 + 12 / 30
    assert errors[-200:].mean() < 2.0 * noises[-200:].mean()


def test_weak_input_held_at_cap_then_convergence():
    engine = RlsEngine(delta_exp=12)
    weak = Link(-60, 7, 7, seed=3)
    weak_statuses = set()
    for _ in range(3000):
        u, d, _ = weak.draw()
        weak_statuses.add(engine.update(u, True, d, 4, 0).status)
    assert weak_statuses == {"done"}

    # while other rows are below the cap, a row at it follows the rounding of its own
    # scaling by lambda against that of g, and can pass delta by a few tens of LSB
    assert max(engine.p_value(i, i).real for i in range(TERMS)) <= 2**12 * (1 + 2**-16)
    assert engine.is_hermitian()
    errors, noises, _ = run_link(engine, Link(-20, 7, 7), 400, 4)
    assert errors[-200:].mean() < 2.0 * noises[-200:].mean()


@pytest.mark.parametrize("level,gain", [(-10, 3), (-20, 7), (-30, 10)])
def test_convergence_with_gain_shifts(level, gain):
    engine = RlsEngine(delta_exp=12)
    errors, noises, results = run_link(engine, Link(level, gain, gain), 400, 8)
    assert all(r.status == "done" for r in results)
    assert errors[:5].mean() > 1000 * noises.mean()
    assert errors[-100:].mean() < 1.5 * noises[-100:].mean()
    w = to_complex(engine.w, 15)
    assert abs(np.conj(w[0]) - PA_TRUTH[0]) < 0.01


def tone_q_ratio(s, updates, delta_exp=8, level=-20, gain=7):
    engine = RlsEngine(delta_exp=delta_exp)
    link = Link(level, gain, gain, tone=0.37)
    tail = []
    for n in range(updates):
        u, d, _ = link.draw()

        # q of the result is formed from M, so it is divided by g as it was before the update
        g = engine.g_m * 2.0**-24
        result = engine.update(u, True, d, s, 1)
        if n >= updates - 50:
            assert result.status == "done" and result.cap_rows
            tail.append(q_value(result) / g)
    return np.mean(tail) * 2.0**s


def test_directional_forgetting_single_tone():
    assert 0.8 < tone_q_ratio(8, 2500) < 1.5


def test_single_tone_limit_at_long_memory():
    # the shared exponent loses the decrement along u before q reaches 2^-s at s = 12
    ratio = tone_q_ratio(12, 3000)
    assert 1.0 < ratio < 64.0


def test_indefinite_p_reloads_and_keeps_w():
    engine = RlsEngine(delta_exp=10)
    link = Link(-20, 7, 7)
    run_link(engine, link, 50, 6)
    w_before = list(engine.w)
    engine.p[0][0] = (-(1 << 21), 0)
    for j in range(1, TERMS):
        engine.p[0][j] = (0, 0)
        engine.p[j][0] = (0, 0)
    u = [(0, 0)] * TERMS
    u[0] = (1 << 16, 0)
    result = engine.update(u, True, (0, 0), 6, 1)
    assert result.status == "reload"
    assert result.q < 0
    assert engine.w == w_before
    assert (engine.p_exp, engine.lz, engine.g_m) == (engine.cap_exp - 1, 0, G_ONE_HALF)
    assert all(engine.p[i][j] == ((1 << 21) if i == j else 0, 0)
               for i in range(TERMS) for j in range(TERMS))
    assert engine.reloads == 1


# a row whose term is zero leaves q positive, so only its diagonal shows the fault
def test_negative_diagonal_reloads():
    engine = RlsEngine(delta_exp=10)
    link = Link(-20, 7, 7)
    run_link(engine, link, 50, 6)
    w_before = list(engine.w)
    last = TERMS - 1
    engine.p[last][last] = (-1, 0)
    for j in range(TERMS - 1):
        engine.p[last][j] = (0, 0)
        engine.p[j][last] = (0, 0)
    u, d, _ = link.draw()
    u[last] = (0, 0)
    result = engine.update(u, True, d, 6, 1)
    assert result.status == "reload"
    assert result.q > 0
    assert engine.w == w_before
    assert engine.reloads == 1


def test_skip_freeze_and_invalid_observation():
    engine = RlsEngine(delta_exp=8)
    link = Link(-20, 7, 7)
    u, d, _ = link.draw()
    state = (engine.p_exp, engine.lz, engine.g_m, [row[:] for row in engine.p], list(engine.w))
    assert engine.update(u, True, d, 8, 1, adapt=False).status == "frozen"
    uu = sum(x * x + y * y for x, y in u)
    assert engine.update(u, True, d, 8, (uu >> 18) + 1).status == "skip"
    assert engine.update(u, False, d, 8, uu >> 18).status == "abandon"
    assert (engine.p_exp, engine.lz, engine.g_m, engine.p, engine.w) == state
    assert engine.update(u, True, d, 8, uu >> 18).status == "done"
    assert engine.w != state[4]
