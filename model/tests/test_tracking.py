import math

import numpy as np
import pytest

from sicmodel.rls import RlsEngine, TERMS
from test_rls import Link, basis_vector, quantise, to_complex

UPDATES = 3000
CHANGE = 1500
AFTER_CHANGE = (200, 500, 1000)
NOISE_RMS = 1e-4


class FloatRls:
    """Exponentially weighted RLS in double precision, y = w^H u."""

    def __init__(self, delta, s):
        self.p = np.eye(TERMS, dtype=complex) * delta
        self.w = np.zeros(TERMS, dtype=complex)
        self.lam = 1 - 2.0**-s

    def update(self, u, d):
        pi = self.p @ u
        gamma = self.lam + np.vdot(u, pi).real
        k = pi / gamma
        e = d - np.vdot(self.w, u)
        self.w = self.w + k * np.conj(e)
        self.p = (self.p - np.outer(k, np.conj(pi))) / self.lam

        # the anti-Hermitian part of the rounding error grows by 1/lambda every update
        # and at s = 4 would swamp P within about 600 updates, so it is removed
        self.p = (self.p + self.p.conj().T) / 2


def complex_gaussian(rng, rms, size=None):
    return (rng.normal(size=size) + 1j * rng.normal(size=size)) * rms / math.sqrt(2)


def quantise_u(values):
    full = (1 << 17) - 1
    return [(int(np.clip(round(v.real * 2**17), -full, full)),
             int(np.clip(round(v.imag * 2**17), -full, full))) for v in values]


def observation(rng, w_true, u):
    d = np.vdot(w_true, to_complex(u, 17)) + complex_gaussian(rng, NOISE_RMS)
    i, q = quantise(np.array([d]))
    return int(i[0]), int(q[0])


def track(s, delta_exp, draw_u, draw_w, rng):
    """Run the model and the floating-point RLS on the same u and d.

    Returns the coefficient errors of both (rows: updates), the inputs and a
    record of every update result.
    """
    engine = RlsEngine(delta_exp=delta_exp)
    reference = FloatRls(2.0**delta_exp, s)
    w_true = draw_w()
    inputs = np.zeros((UPDATES, TERMS), dtype=complex)
    model_error = np.zeros((UPDATES, TERMS), dtype=complex)
    float_error = np.zeros((UPDATES, TERMS), dtype=complex)
    results = []
    for n in range(UPDATES):
        if n == CHANGE:
            w_true = draw_w()
        u = draw_u()
        d = observation(rng, w_true, u)
        inputs[n] = to_complex(u, 17)
        reference.update(inputs[n], complex(*d) / 2**15)
        results.append(engine.update(u, True, d, s, 0))
        model_error[n] = to_complex(engine.w, 15) - w_true
        float_error[n] = reference.w - w_true
    return model_error, float_error, inputs, results


def figures(error):
    """Norm of the coefficient error at the checkpoints and before the change."""
    size = np.linalg.norm(error, axis=1)
    after = [size[CHANGE + offset] for offset in AFTER_CHANGE]
    return after + [size[CHANGE - 100:CHANGE].mean()]


def residual_figures(error, inputs):
    """As figures, for the rms residual the error leaves in the cancelled output."""
    covariance = inputs.T @ inputs.conj() / len(inputs)
    size = np.sqrt(np.einsum("ni,ij,nj->n", error.conj(), covariance, error).real)
    after = [size[CHANGE + offset] for offset in AFTER_CHANGE]
    return after + [size[CHANGE - 100:CHANGE].mean()]


def check_rule(model, reference, names=None):
    names = names or [f"+{offset}" for offset in AFTER_CHANGE] + ["before"]
    misses = [f"{name}: {m:.4f} against {f:.4f}"
              for name, m, f in zip(names, model, reference) if m > 1.25 * f + 0.002]
    assert not misses, "; ".join(misses)


def gaussian_case(seed):
    """Terms 0 to 7 excited at 0.3 rms, terms 8 to 11 held at zero."""
    rng = np.random.default_rng(seed)

    def draw_w():
        w = (rng.normal(size=TERMS) + 1j * rng.normal(size=TERMS)) * 0.1
        w[8:] = 0
        return w

    def draw_u():
        u = complex_gaussian(rng, 0.3, TERMS)
        u[8:] = 0
        return quantise_u(u)

    return draw_u, draw_w, rng


def basis_case(level, seed):
    """Basis of a complex Gaussian transmit input, g3 = g5 = 3."""
    rng = np.random.default_rng(seed)
    sigma = 10 ** (level / 20)

    def draw_w():
        return (rng.normal(size=TERMS) + 1j * rng.normal(size=TERMS)) * 0.1

    def draw_u():
        xi, xq = quantise(complex_gaussian(rng, sigma, 4)[::-1])
        return basis_vector(xi, xq, 3, 3, 3)

    return draw_u, draw_w, rng


@pytest.mark.parametrize("delta_exp", [8, 12])
@pytest.mark.parametrize("s", [4, 8, 12])
def test_tracking_gaussian(s, delta_exp):
    model, reference, _, results = track(s, delta_exp, *gaussian_case(1))
    assert all(r.status == "done" for r in results)
    check_rule(figures(model), figures(reference))


@pytest.mark.parametrize("level", [-10, -20])
@pytest.mark.parametrize("delta_exp", [8, 12])
@pytest.mark.parametrize("s", [4, 8, 12])
def test_tracking_basis(s, delta_exp, level):
    model, reference, _, results = track(s, delta_exp, *basis_case(level, 5))
    assert all(r.status == "done" for r in results)
    check_rule(figures(model), figures(reference))


# At -30 dBFS the fifth-order terms are too small to be observed, so their coefficient
# error is set by delta in both implementations (about 8 in floating point). There the
# rule is applied to the rms residual that the error leaves in the cancelled output.
def test_tracking_basis_unobserved():
    model, reference, inputs, results = track(8, 12, *basis_case(-30, 5))
    assert all(r.status == "done" for r in results)
    check_rule(residual_figures(model, inputs), residual_figures(reference, inputs))


# weakly excited terms whose rows exponentially weighted RLS takes far above delta / 2
@pytest.mark.parametrize("s,delta_exp", [(4, 8), (4, 12), (8, 8)])
def test_tracking_weak_terms(s, delta_exp):
    draw_u, draw_w, rng = basis_case(-20, 5)
    engine = RlsEngine(delta_exp=delta_exp)
    reference = FloatRls(2.0**delta_exp, s)
    w_true = draw_w()
    model_size = []
    float_size = []
    for n in range(1200):
        if n == 600:
            w_true = draw_w()
        u = draw_u()
        d = observation(rng, w_true, u)
        reference.update(to_complex(u, 17), complex(*d) / 2**15)
        assert engine.update(u, True, d, s, 0).status == "done"
        model_size.append(np.linalg.norm(to_complex(engine.w, 15) - w_true))
        float_size.append(np.linalg.norm(reference.w - w_true))
    windows = [(500, 600), (1000, 1200)]
    check_rule([np.mean(model_size[a:b]) for a, b in windows],
               [np.mean(float_size[a:b]) for a, b in windows], [f"{a} to {b}" for a, b in windows])


PORT_SPECIALS = (-32768, 32767, -32767, 0, 1, -1, 16384, -16384)


def port_sample(rng):
    if rng.random() < 0.02:
        return PORT_SPECIALS[rng.integers(0, len(PORT_SPECIALS))]
    return int(rng.integers(-4326, 4327))


# transmit about -19 dBFS with 2% extreme values, g3 = g5 = 4, noise within 19 LSB
@pytest.mark.parametrize("seed", range(4))
def test_tracking_port_levels(seed):
    s, delta_exp = 4, 8
    rng = np.random.default_rng(seed)
    engine = RlsEngine(delta_exp=delta_exp)
    reference = FloatRls(2.0**delta_exp, s)
    w_true = (rng.integers(-11173, 11174, TERMS) + 1j * rng.integers(-11173, 11174, TERMS)) / 2**15
    xi = [0, 0, 0]
    xq = [0, 0, 0]
    model_size = []
    float_size = []
    for _ in range(300):
        xi.append(port_sample(rng))
        xq.append(port_sample(rng))
        u = basis_vector(xi, xq, len(xi) - 1, 4, 4)
        y = np.vdot(w_true, to_complex(u, 17))
        d = tuple(max(-32768, min(32767, int(np.clip(round(part * 2**15), -32768, 32767))
                                  + int(rng.integers(-19, 20)))) for part in (y.real, y.imag))
        reference.update(to_complex(u, 17), complex(*d) / 2**15)
        assert engine.update(u, True, d, s, 0).status == "done"
        model_size.append(np.linalg.norm(to_complex(engine.w, 15) - w_true))
        float_size.append(np.linalg.norm(reference.w - w_true))
    check_rule([np.mean(model_size[150:])], [np.mean(float_size[150:])], ["150 to 300"])


# At s = 12 and delta = 2^12 the tone's direction lies within a few LSB of zero in P, and
# rounding makes P indefinite along it about once in 1,000 updates (design review row S4),
# which the indefinite check reloads. Everywhere else no update may be reloaded.
@pytest.mark.parametrize("delta_exp", [8, 12])
@pytest.mark.parametrize("s", [8, 12])
def test_single_tone_windup_bounded(s, delta_exp):
    engine = RlsEngine(delta_exp=delta_exp)
    link = Link(-20, 7, 7, tone=0.37)
    allowed = {"done", "reload"} if (s, delta_exp) == (12, 12) else {"done"}
    for n in range(UPDATES):
        u, d, _ = link.draw()
        result = engine.update(u, True, d, s, 1)
        assert result.status in allowed, f"update {n}: {result.status}"
        assert engine.is_hermitian(), f"update {n}"

        diagonal = [engine.p_value(i, i).real for i in range(TERMS)]
        largest = max(range(TERMS), key=diagonal.__getitem__)
        lsb = diagonal[largest] / engine.p[largest][largest][0]
        assert diagonal[largest] <= 2**delta_exp + lsb, \
            f"update {n}, row {largest}: {diagonal[largest]:.4f} against {2**delta_exp}"
