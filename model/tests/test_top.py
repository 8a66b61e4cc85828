import numpy as np

from sicmodel.top import simulate

CTRL = 0x004
DELAY = 0x020
GAIN = 0x024
OBS_DELAY = 0x028
RLS_LAMBDA = 0x02C
RLS_DELTA = 0x030
RLS_THRESH = 0x034
TAP_BASE = 0x100

FIRST_TX = 400
WINDOWS = 900


def to_word(i, q):
    return {"i": int(i) & 0xFFFF, "q": int(q) & 0xFFFF}


def make_streams(rx_offset=9, obs_offset=5, seed=3):
    rng = np.random.default_rng(seed)
    tx = (rng.normal(size=WINDOWS) + 1j * rng.normal(size=WINDOWS)) * 0.07
    pa = 0.9 * tx + 2.0 * tx * np.abs(tx) ** 2
    leak = np.convolve(pa, [0.3, -0.1 + 0.05j, 0.02])[:WINDOWS]
    rx = np.roll(leak, 6)
    rx[:6] = 0

    def sample(values, n):
        return to_word(round(values[n].real * 32767), round(values[n].imag * 32767))

    def streams(c):
        pins = {"tx_valid": 0, "obs_valid": 0, "rx_in_valid": 0}
        offset = c - FIRST_TX
        if offset < 0 or offset >= 16 * WINDOWS:
            return pins
        n, phase = divmod(offset, 16)
        if phase == 0:
            word = sample(tx, n)
            pins.update(tx_valid=1, tx_i=word["i"], tx_q=word["q"])
        if phase == obs_offset:
            word = sample(pa, n)
            pins.update(obs_valid=1, obs_i=word["i"], obs_q=word["q"])
        if phase == rx_offset:
            word = sample(rx, n)
            pins.update(rx_in_valid=1, rx_in_i=word["i"], rx_in_q=word["q"])
        return pins

    return streams


def configuration(at):
    writes = [(DELAY, 0), (GAIN, (6 << 8) | 3), (OBS_DELAY, 0), (RLS_LAMBDA, 6), (RLS_DELTA, 10),
              (RLS_THRESH, 1)]
    for tap, value in enumerate([0.3, -0.1 + 0.05j, 0.02]):
        writes.append((TAP_BASE + 8 * tap, round(value.real * 2 ** 17) & 0x3FFFF))
        writes.append((TAP_BASE + 8 * tap + 4, round(value.imag * 2 ** 17) & 0x3FFFF))
    writes.append((CTRL, 0b1011))
    return [{"kind": "write", "addr": address, "data": data, "strb": 0xF, "at": at + 4 * k}
            for k, (address, data) in enumerate(writes)]


def run(reset_end):
    cycles = FIRST_TX + 16 * WINDOWS + 64
    return simulate(cycles, make_streams(), configuration(100), rst_n_low=[(0, reset_end)],
                    aresetn_low=[(0, 20)])


def test_frame_follows_first_transmit_sample():
    # resets ending seven cycles apart must give the same receive output
    early = run(30)
    late = run(37)
    valid = [out for out in early if out[0]]
    assert len(valid) > 16 * 40
    assert early == late


def test_estimate_reaches_the_output():
    outputs = run(30)
    streams = make_streams()
    inputs = [streams(c) for c in range(len(outputs))]
    received = [c for c, pins in enumerate(inputs) if pins.get("rx_in_valid")]
    changed = sum(1 for c in received[-200:]
                  if (outputs[c + 3][1], outputs[c + 3][2]) != (inputs[c]["rx_in_i"], inputs[c]["rx_in_q"]))
    assert changed > 150
