from .fixed import rne, sat
from .fracdelay_taps import TAPS

RING_DEPTH = 256
FRACDELAY_DEPTH = 8
BASIS_DEPTH = 4
BASIS_TERMS = 12
A_LIMIT = (1 << 17) - 1
OBS_INVALID = -(1 << 15)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


class TxDelay:
    def __init__(self):
        self.ring = [(0, 0)] * RING_DEPTH
        self.fill = 0
        self.index = 0

    def step(self, entry, delay):
        if entry is None:
            return (0, 0)
        self.ring[self.index] = entry
        self.fill = min(self.fill + 1, RING_DEPTH)
        if delay < self.fill:
            result = self.ring[(self.index - delay) % RING_DEPTH]
        else:
            result = (0, 0)
        self.index = (self.index + 1) % RING_DEPTH
        return result


def fracdelay_taps(phase):
    return [TAPS[FRACDELAY_DEPTH * m + 7 - phase] for m in range(FRACDELAY_DEPTH)]


class FracDelay:
    def __init__(self):
        self.history = [(0, 0)] * FRACDELAY_DEPTH

    def step(self, sample, phase):
        self.history = [sample] + self.history[:-1]
        taps = fracdelay_taps(phase)
        real = sum(h * x[0] for h, x in zip(taps, self.history))
        imag = sum(h * x[1] for h, x in zip(taps, self.history))
        return (sat(rne(real, 16), 16), sat(rne(imag, 16), 16))


def gain_term(power, shift):
    return min(rne(power << shift, 15), A_LIMIT)


def basis_terms(sample, g3, g5):
    i, q = sample
    power = i * i + q * q
    a3 = gain_term(power, g3)
    a5_root = gain_term(power, g5)
    a5 = min(rne(a5_root * a5_root, 15), A_LIMIT)
    b1 = (i << 2, q << 2)
    b3 = (sat(rne(i * a3, 13), 18), sat(rne(q * a3, 13), 18))
    b5 = (sat(rne(i * a5, 13), 18), sat(rne(q * a5, 13), 18))
    return b1, b3, b5


class Basis:
    def __init__(self):
        self.history = [((0, 0), (0, 0), (0, 0))] * BASIS_DEPTH

    def step(self, sample, g3, g5):
        self.history = [basis_terms(sample, g3, g5)] + self.history[:-1]
        return [self.history[delay][order] for order in range(3) for delay in range(BASIS_DEPTH)]


def pa_model(u, w):
    real = 0
    imag = 0
    for u_j, w_j in zip(u, w):
        product = cmul(conj(w_j), u_j)
        real += product[0]
        imag += product[1]
    return (sat(rne(real, 15), 18), sat(rne(imag, 15), 18))


class LeakFir:
    def __init__(self, taps=16):
        self.history = [(0, 0)] * taps

    def step(self, sample, coefficients):
        self.history = [sample] + self.history[:-1]
        real = 0
        imag = 0
        for c, y in zip(coefficients, self.history):
            product = cmul(c, y)
            real += product[0]
            imag += product[1]
        return (sat(rne(real, 19), 16), sat(rne(imag, 19), 16))


def rx_subtract(rx, estimate):
    return (sat(rx[0] - estimate[0], 16), sat(rx[1] - estimate[1], 16))


class ObsRing:
    def __init__(self):
        self.ring = [(OBS_INVALID, 0)] * RING_DEPTH
        self.fill = 0
        self.index = 0

    def write(self, valid, sample):
        if valid:
            word = (max(sample[0], OBS_INVALID + 1), sample[1])
        else:
            word = (OBS_INVALID, 0)
        self.ring[self.index] = word
        self.fill = min(self.fill + 1, RING_DEPTH)
        self.index = (self.index + 1) % RING_DEPTH

    def read(self, window):
        age = (self.index - 1 - window) % RING_DEPTH
        if age >= self.fill:
            return False, (0, 0)
        i, q = self.ring[window % RING_DEPTH]
        if i == OBS_INVALID:
            return False, (0, 0)
        return True, (i, q)


class TransmitChain:
    """Registers of the transmit chain, stepped once a window.

    step() takes the transmit entry of window n - 1 (None in window 0, which has no
    entry to write) and the configuration that is
    active in window n, and returns the registers as they stand during window n + 1:
    xc = x_c(n - 1), y = y(n - 2), u = u(n - 3), pa = w^H u(n - 5), est = est(n - 7).
    """

    def __init__(self, leak_taps=16):
        self.txdelay = TxDelay()
        self.fracdelay = FracDelay()
        self.basis = Basis()
        self.fir = LeakFir(leak_taps)
        self.xc = (0, 0)
        self.y = (0, 0)
        self.u = [(0, 0)] * BASIS_TERMS
        self.pa_result = (0, 0)
        self.pa = (0, 0)
        self.est_result = (0, 0)
        self.est = (0, 0)

    def step(self, entry, delay, phase, g3, g5, w, taps):
        est = self.est_result
        self.est_result = self.fir.step(self.pa, taps)
        pa = self.pa_result
        self.pa_result = pa_model(self.u, w)
        u = self.basis.step(self.y, g3, g5)
        y = self.fracdelay.step(self.xc, phase)
        xc = self.txdelay.step(entry, delay)
        self.xc, self.y, self.u, self.pa, self.est = xc, y, u, pa, est
        return {"xc": xc, "y": y, "u": u, "pa": pa, "est": est}
