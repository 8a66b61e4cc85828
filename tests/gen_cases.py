#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from sicmodel.datapath import A_LIMIT, Basis, FracDelay, fracdelay_taps  # noqa: E402
from sicmodel.fixed import rne  # noqa: E402
from sicmodel.rls import TERMS  # noqa: E402
from sicmodel.top import Q_CYCLE, Sic  # noqa: E402

MAGIC = 0x51C0CA5E

KIND_HEAD = 0xFF
KIND_TX = 0x01
KIND_OBS = 0x02
KIND_RX = 0x03
KIND_RST = 0x10
KIND_ARST = 0x11
KIND_SCAN = 0x12
KIND_WRITE = 0x20
KIND_READ = 0x21
KIND_CHECK = 0x30
KIND_WINDOW = 0x31
KIND_END = 0x3F
KIND_BRESP = 0x80
KIND_RDATA = 0x81
KIND_RXOUT = 0x90
KIND_RXDATA = 0x91

# register map
ID = 0x000
CTRL = 0x004
STATUS = 0x008
UPDATE_CYCLES = 0x00C
UPDATE_COUNT = 0x010
SKIP_COUNT = 0x014
DELAY = 0x020
GAIN = 0x024
OBS_DELAY = 0x028
RLS_LAMBDA = 0x02C
RLS_DELTA = 0x030
RLS_THRESH = 0x034
TAP_BASE = 0x100
COEF_BASE = 0x200

CANCEL = 0x1
ADAPT = 0x2
RESTART = 0x4
COMMIT = 0x8

LEAK_TAPS = 12
COEFFICIENTS = 12
WINDOW = 16

# timing of the bench
BOOT_RESET = 32
CORE_RESET_MIN = 2
AXI_RESET_MIN = 2
TRANSFER_CYCLES = 12
WRITE_CYCLES = 12
READ_CYCLES = 10
OBS_PHASE = 5
RX_PHASE = 9

# link and settings
TX_DELAY = 3
TX_PHASE = 2
RX_LAG = 15
OBS_LAG = 13
OBS_DELAY_SET = 2
G3 = 5
G5 = 10
DELTA_EXP = 8
THRESH = 4

INPUT_PORTS = (
    "rst_n", "aresetn", "rx_in_valid", "rx_in_i", "rx_in_q", "tx_valid", "tx_i", "tx_q", "obs_valid", "obs_i",
    "obs_q", "s_axi_awaddr", "s_axi_awvalid", "s_axi_wdata", "s_axi_wstrb", "s_axi_wvalid", "s_axi_bready",
    "s_axi_araddr", "s_axi_arvalid", "s_axi_rready", "scan_en", "scan_in",
)


def word16(value):
    return int(value) & 0xFFFF


def pack(i, q):
    return (word16(i) << 16) | word16(q)


class Case:
    def __init__(self, name):
        self.name = name
        self.records = []
        self.update = None
        self.updates = []
        self.captures = []

    def add(self, cycle, kind, argument=0, data=0):
        self.records.append((int(cycle), kind, argument & 0xFFFFFF, data & 0xFFFFFFFF))

    # streams
    def tx(self, cycle, i, q):
        self.add(cycle, KIND_TX, 0, pack(i, q))

    def obs(self, cycle, i, q):
        self.add(cycle, KIND_OBS, 0, pack(i, q))

    def rx(self, cycle, i, q):
        self.add(cycle, KIND_RX, 0, pack(i, q))

    def stream(self, kind, start, samples, period=WINDOW, mask=None):
        for n, value in enumerate(samples):
            if mask is not None and not mask[n]:
                continue
            self.add(start + n * period, kind, 0, pack(round(value.real), round(value.imag)))

    # resets and checking
    def core_reset(self, cycle, level):
        self.add(cycle, KIND_RST, level)

    def axi_reset(self, cycle, level):
        self.add(cycle, KIND_ARST, level)

    def scan(self, cycle, level):
        self.add(cycle, KIND_SCAN, level)

    def checking(self, cycle, on):
        self.add(cycle, KIND_CHECK, int(on))

    def window(self, cycle, open_window):
        self.add(cycle, KIND_WINDOW, int(open_window))

    def end(self, cycle):
        self.add(cycle, KIND_END)

    # axi transfers
    def write(self, cycle, address, data, aw_lag=0, w_lag=0, b_lag=0, strobe=0xF):
        argument = address | (strobe << 12) | (aw_lag << 16) | (w_lag << 18) | (b_lag << 20)
        self.add(cycle, KIND_WRITE, argument, data)

    def read(self, cycle, address, ar_lag=0, r_lag=0, figure=False):
        argument = address | (ar_lag << 16) | (r_lag << 20) | (int(figure) << 22)
        self.add(cycle, KIND_READ, argument)

    def sorted_records(self):
        return sorted(self.records, key=lambda record: record[0])


class Master:
    """Same AXI4-Lite master as the testbench, stepped at every aclk edge."""

    def __init__(self):
        self.write_queue = []
        self.read_queue = []
        self.write_active = False
        self.read_active = False
        self.aw_done = self.w_done = self.ar_done = False
        self.aw_wait = self.w_wait = self.b_wait = self.ar_wait = self.r_wait = 0
        self.read_figure = False
        self.next = dict(s_axi_awvalid=0, s_axi_wvalid=0, s_axi_bready=1, s_axi_arvalid=0, s_axi_rready=1)

    def abort(self, pins):
        self.write_active = False
        self.read_active = False
        self.next = dict(s_axi_awvalid=0, s_axi_wvalid=0, s_axi_bready=1, s_axi_arvalid=0, s_axi_rready=1)
        pins["s_axi_awvalid"] = 0
        pins["s_axi_wvalid"] = 0
        pins["s_axi_arvalid"] = 0

    def step(self, cycle, pins, out, checking, responses):
        if not pins["aresetn"]:
            return
        b_handshake = out["s_axi_bvalid"] and pins["s_axi_bready"]
        r_handshake = out["s_axi_rvalid"] and pins["s_axi_rready"]
        if checking:
            if b_handshake:
                responses.append((cycle, KIND_BRESP, out["s_axi_bresp"], 0))
            if r_handshake:
                responses.append((cycle, KIND_RDATA, out["s_axi_rresp"], out["s_axi_rdata"]))

        if self.write_active:
            if pins["s_axi_awvalid"] and out["s_axi_awready"]:
                self.aw_done = True
            if pins["s_axi_wvalid"] and out["s_axi_wready"]:
                self.w_done = True
            if self.aw_wait > 0:
                self.aw_wait -= 1
            if self.w_wait > 0:
                self.w_wait -= 1
            if self.aw_done and self.w_done and out["s_axi_bvalid"] and self.b_wait > 0:
                self.b_wait -= 1
            if b_handshake and self.aw_done and self.w_done:
                self.write_active = False

        if not self.write_active and self.write_queue and self.write_queue[0][0] <= cycle:
            _, _, argument, data = self.write_queue.pop(0)
            self.write_active = True
            self.aw_done = self.w_done = False
            self.aw_wait = (argument >> 16) & 3
            self.w_wait = (argument >> 18) & 3
            self.b_wait = (argument >> 20) & 3
            pins["s_axi_awaddr"] = argument & 0xFFF
            pins["s_axi_wstrb"] = (argument >> 12) & 0xF
            pins["s_axi_wdata"] = data

        self.next["s_axi_awvalid"] = int(self.write_active and not self.aw_done and self.aw_wait == 0)
        self.next["s_axi_wvalid"] = int(self.write_active and not self.w_done and self.w_wait == 0)
        self.next["s_axi_bready"] = int(not self.write_active or self.b_wait == 0)

        if self.read_active:
            if pins["s_axi_arvalid"] and out["s_axi_arready"]:
                self.ar_done = True
            if self.ar_wait > 0:
                self.ar_wait -= 1
            if self.ar_done and out["s_axi_rvalid"] and self.r_wait > 0:
                self.r_wait -= 1
            if r_handshake and self.ar_done:
                self.read_active = False

        if not self.read_active and self.read_queue and self.read_queue[0][0] <= cycle:
            _, _, argument, _ = self.read_queue.pop(0)
            self.read_active = True
            self.ar_done = False
            self.ar_wait = (argument >> 16) & 3
            self.r_wait = (argument >> 20) & 3
            self.read_figure = bool((argument >> 22) & 1)
            pins["s_axi_araddr"] = argument & 0xFFF

        self.next["s_axi_arvalid"] = int(self.read_active and not self.ar_done and self.ar_wait == 0)
        self.next["s_axi_rready"] = int(not self.read_active or self.r_wait == 0)

    def drive(self, pins):
        pins.update(self.next)


def simulate(case):
    records = case.sorted_records()
    ends = [record for record in records if record[1] == KIND_END]
    if len(ends) != 1 or records[-1][1] != KIND_END:
        raise ValueError(f"{case.name}: exactly one end record, at the last cycle")
    end_cycle = ends[0][0]

    top = Sic(LEAK_TAPS)
    case.updates = []
    case.captures = []
    record_updates(top, case)
    pins = {port: 0 for port in INPUT_PORTS}
    pins["s_axi_bready"] = 1
    pins["s_axi_rready"] = 1
    master = Master()
    checking = False
    out = None
    received = []
    responses = []
    index = 0

    shown = None
    scan_before = 0
    for cycle in range(end_cycle + 1):
        if checking:
            data = pack(out["rx_out_i"], out["rx_out_q"])
            if out["rx_out_valid"]:
                received.append((cycle, KIND_RXOUT, 0, data))
            elif data != shown:
                received.append((cycle, KIND_RXDATA, 0, data))
            shown = data

        pins["tx_valid"] = pins["obs_valid"] = pins["rx_in_valid"] = 0
        while index < len(records) and records[index][0] == cycle:
            _, kind, argument, data = records[index]
            index += 1
            if kind in (KIND_TX, KIND_OBS, KIND_RX):
                prefix = {KIND_TX: "tx", KIND_OBS: "obs", KIND_RX: "rx_in"}[kind]
                pins[f"{prefix}_valid"] = 1
                pins[f"{prefix}_i"] = data >> 16
                pins[f"{prefix}_q"] = data & 0xFFFF
            elif kind == KIND_RST:
                pins["rst_n"] = argument & 1
            elif kind == KIND_ARST:
                pins["aresetn"] = argument & 1
                if not pins["aresetn"]:
                    master.abort(pins)
            elif kind == KIND_WRITE:
                master.write_queue.append(records[index - 1])
            elif kind == KIND_READ:
                master.read_queue.append(records[index - 1])
            elif kind == KIND_SCAN:
                pins["scan_en"] = argument & 1
            elif kind == KIND_CHECK:
                checking = bool(argument & 1)

        if cycle == end_cycle:
            break
        if cycle % 2 == 0:
            master.step(cycle, pins, out if out is not None else idle_outputs(), checking, responses)
        else:
            master.drive(pins)
        # aclk rises with every clk edge in shift, as the testbench drives it
        aclk_before = not scan_before and (cycle - 1) % 2 == 0
        aclk_after = pins["scan_en"] or cycle % 2 == 0
        scan_before = pins["scan_en"]
        out = top.step(dict(pins, aclk_edge=aclk_after and not aclk_before))
        if top.engine.done:
            case.updates.append(case.update)

    if master.write_active or master.read_active or master.write_queue or master.read_queue:
        raise ValueError(f"{case.name}: axi transfers still open at the end")
    return records, received, responses


Capture = collections.namedtuple("Capture", "cycle u status w q")


# every update that reaches the decision on q, with the coefficients after it
def record_updates(top, case):
    math = top.engine.math
    update = math.update

    def recorded(u, *arguments):
        case.update = update(u, *arguments)
        case.captures.append(Capture(top.cycle - Q_CYCLE, list(u), case.update.status, list(math.w),
                                     case.update.q))
        return case.update

    math.update = recorded


def idle_outputs():
    return dict(rx_out_valid=0, rx_out_i=0, rx_out_q=0, s_axi_awready=0, s_axi_wready=0, s_axi_bvalid=0,
                s_axi_bresp=0, s_axi_arready=0, s_axi_rvalid=0, s_axi_rdata=0, s_axi_rresp=0)


def write_hex(path, records):
    lines = ["// generated by tests/gen_cases.py", f"{1:08x}{KIND_HEAD:02x}{len(records):06x}{MAGIC:08x}"]
    lines += [f"{cycle:08x}{kind:02x}{argument:06x}{data:08x}" for cycle, kind, argument, data in records]
    path.write_text("\n".join(lines) + "\n")


def case_folder(taps):
    return ROOT / "tests" / ("cases" if taps == 12 else f"cases_taps{taps}")


def main():
    global LEAK_TAPS

    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=12, choices=range(12, 33), metavar="12..32")
    parser.add_argument("--out")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()

    # every case reads the length from here, the model included
    LEAK_TAPS = options.taps
    out = pathlib.Path(options.out) if options.out else case_folder(LEAK_TAPS)
    out.mkdir(parents=True, exist_ok=True)
    names = options.names or (list(CASES) if LEAK_TAPS == 12 else LENGTH_CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        build = CASES[name]
        case = Case(name)
        build(case)
        records, received, responses = simulate(case)
        write_hex(out / f"{name}.stim.hex", records)
        write_hex(out / f"{name}.rx.hex", received)
        write_hex(out / f"{name}.axi.hex", responses)
        samples = sum(1 for record in received if record[1] == KIND_RXOUT)
        print(f"{name}: {records[-1][0]} cycles, {samples} rx_out samples, {len(responses)} axi responses")
        if name in REACHES:
            REACHES[name](case)


# signals

def uplink(rng, count, dbfs):
    shaping = np.hanning(9)
    noise = rng.standard_normal(count + 8) + 1j * rng.standard_normal(count + 8)
    signal = np.convolve(noise, shaping, "valid")[:count]
    return signal * 10 ** (dbfs / 20) / np.sqrt(np.mean(np.abs(signal) ** 2))


def power_amplifier(x):
    previous = np.concatenate(([0], x[:-1]))
    return 0.9 * x + 0.05j * previous + (-1.5 + 0.4j) * x * np.abs(x) ** 2 + 6.0 * x * np.abs(x) ** 4


def leakage_channel(rng):
    delay = np.arange(LEAK_TAPS)
    taps = 0.35 * np.exp(-delay / 3.0) * np.exp(2j * np.pi * rng.uniform(size=LEAK_TAPS))
    return np.round(taps * 2 ** 17) / 2 ** 17


def delayed(values, lag):
    out = np.zeros(len(values), dtype=complex)
    out[lag:] = values[:len(values) - lag]
    return out


def quantize(values):
    scaled = np.asarray(values) * 32768
    real = np.clip(np.round(scaled.real), -32768, 32767)
    imag = np.clip(np.round(scaled.imag), -32768, 32767)
    return real + 1j * imag


def link(rng, windows, dbfs=-20.0, taps=None):
    """Transmit, observation and receive streams of one uplink, in Q1.15 counts."""
    return link_of(rng, uplink(rng, windows, dbfs), taps)


def link_of(rng, x, taps=None):
    windows = len(x)
    z = power_amplifier(x)
    taps = leakage_channel(rng) if taps is None else taps
    leak = np.convolve(delayed(z, RX_LAG), taps)[:windows]
    wanted = 10 ** (-60 / 20) * (rng.standard_normal(windows) + 1j * rng.standard_normal(windows))
    return quantize(x), quantize(delayed(z, OBS_LAG)), quantize(leak + wanted), taps


def tap_word(value):
    return max(-(1 << 17) + 1, min((1 << 17) - 1, int(round(value * 2 ** 17)))) & 0x3FFFF


# register sequences

def settings(delay=0, phase=0, g3=G3, g5=G5, taps=None, obs_delay=OBS_DELAY_SET, s=8, delta=DELTA_EXP, thresh=THRESH,
             ctrl=CANCEL | ADAPT | COMMIT):
    writes = [(DELAY, delay | (phase << 8)), (GAIN, g3 | (g5 << 8))]
    if taps is not None:
        for t, tap in enumerate(taps):
            writes += [(TAP_BASE + 8 * t, tap_word(tap.real)), (TAP_BASE + 8 * t + 4, tap_word(tap.imag))]
    writes += [(OBS_DELAY, obs_delay), (RLS_LAMBDA, s), (RLS_DELTA, delta), (RLS_THRESH, thresh), (CTRL, ctrl)]
    return writes


def program(case, cycle, writes):
    for address, data in writes:
        case.write(cycle, address, data)
    return cycle + WRITE_CYCLES * len(writes)


def read_all(case, cycle, addresses, figure_address=None):
    for address in addresses:
        case.read(cycle, address, figure=address == figure_address)
    return cycle + READ_CYCLES * len(addresses)


def boot(case, cycle=0, core=BOOT_RESET, axi=BOOT_RESET, check=True):
    case.core_reset(cycle, 0)
    case.axi_reset(cycle, 0)
    case.core_reset(cycle + core, 1)
    case.axi_reset(cycle + axi, 1)
    # outputs stay unknown until the reset reaches the port registers
    release = cycle + max(core, axi)
    if check:
        case.checking(release + 6, True)
    return release + 6


def streams(case, t0, tx=None, obs=None, rx=None, tx_mask=None, obs_mask=None, rx_mask=None, obs_phase=OBS_PHASE,
            rx_phase=RX_PHASE):
    if tx is not None:
        case.stream(KIND_TX, t0, tx, mask=tx_mask)
    if obs is not None:
        case.stream(KIND_OBS, t0 + obs_phase, obs, mask=obs_mask)
    if rx is not None:
        case.stream(KIND_RX, t0 + rx_phase, rx, mask=rx_mask)


def capture_cycle(t0, update):
    return t0 + WINDOW * (WINDOW * update + 3)


COUNTERS = [STATUS, UPDATE_CYCLES, UPDATE_COUNT, SKIP_COUNT]
COEFS = [COEF_BASE + 4 * n for n in range(2 * COEFFICIENTS)]
CONFIG = [CTRL, DELAY, GAIN, OBS_DELAY, RLS_LAMBDA, RLS_DELTA, RLS_THRESH, TAP_BASE, TAP_BASE + 4]


def even(cycle):
    return cycle + (cycle & 1)


# runs

def workload(case):
    rng = np.random.default_rng(11)
    windows = 3000
    cycle = boot(case)
    tx, obs, rx, taps = link(rng, windows)
    cycle = program(case, cycle + 2, settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps))
    t0 = even(cycle + 20)

    obs_mask = np.ones(windows, dtype=bool)
    obs_mask[1200:1204] = False
    obs_mask[2100] = False
    obs[1500] = -32768 + 1j * obs[1500].imag
    streams(case, t0, tx, obs, rx, obs_mask=obs_mask)

    for window in range(500, windows, 500):
        read_all(case, t0 + WINDOW * window, [STATUS, UPDATE_COUNT, SKIP_COUNT, COEF_BASE, COEF_BASE + 4])
    case.window(t0 + WINDOW * 400, True)
    case.window(t0 + WINDOW * (windows - 10), False)

    cycle = t0 + WINDOW * windows
    cycle = read_all(case, cycle, COUNTERS + COEFS, figure_address=UPDATE_CYCLES)
    case.end(cycle + 100)


def frozen(case):
    rng = np.random.default_rng(12)
    windows = 2000
    cycle = boot(case)
    tx, obs, rx, taps = link(rng, windows)
    cycle = program(case, cycle + 2, settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps))
    t0 = even(cycle + 20)
    streams(case, t0, tx, obs, rx)

    case.write(t0 + WINDOW * 500, CTRL, CANCEL)
    for window in (490, 600, 1200, 1900):
        read_all(case, t0 + WINDOW * window, [STATUS, UPDATE_COUNT, SKIP_COUNT] + COEFS[:4])
    case.window(t0 + WINDOW * 700, True)
    case.window(t0 + WINDOW * (windows - 10), False)

    cycle = read_all(case, t0 + WINDOW * windows, COUNTERS + COEFS)
    case.end(cycle + 100)


def idle(case):
    rng = np.random.default_rng(13)
    cycle = boot(case)
    tx, obs, rx, taps = link(rng, 80)
    cycle = program(case, cycle + 2, settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps))

    # observation samples before the frame runs are dropped
    for offset in (3, 9, 40, 41, 90):
        case.obs(cycle + offset, 1000 + offset, -2000)
    cycle = read_all(case, cycle + 200, [STATUS, UPDATE_COUNT, SKIP_COUNT])

    # idle from reset, then one burst
    t0 = even(cycle + 2000)
    streams(case, t0, tx, obs, rx)
    read_all(case, t0 + WINDOW * 40, [STATUS, UPDATE_COUNT])

    # quiet after the burst
    quiet = t0 + WINDOW * 80
    case.window(quiet + WINDOW * 320, True)
    case.window(quiet + WINDOW * 600, False)
    late = quiet + WINDOW * 610
    probe = quantize(0.3 * (rng.standard_normal(20) + 1j * rng.standard_normal(20)))
    case.stream(KIND_RX, late + RX_PHASE, probe)
    cycle = read_all(case, late + WINDOW * 20, COUNTERS + COEFS[:4])
    case.end(cycle + 100)


def bursts(case):
    rng = np.random.default_rng(14)
    windows = 780
    cycle = boot(case)
    tx, obs, rx, taps = link(rng, windows)
    cycle = program(case, cycle + 2, settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps))
    t0 = even(cycle + 20)

    tx_mask = np.zeros(windows, dtype=bool)
    obs_mask = np.zeros(windows, dtype=bool)
    for first, last in ((0, 200), (230, 280), (600, 720)):
        tx_mask[first:last] = True
    for first, last in ((0, 180), (215, 300), (590, 700), (705, 720)):
        obs_mask[first:last] = True
    streams(case, t0, tx, obs, rx, tx_mask=tx_mask, obs_mask=obs_mask, obs_phase=15, rx_phase=2)
    read_all(case, t0 + WINDOW * 290, COUNTERS)
    read_all(case, t0 + WINDOW * 590, COUNTERS)

    # off the grid
    for window in range(720, 740):
        case.tx(t0 + WINDOW * window + (5, 15, 1, 8)[window % 4], tx[window].real, tx[window].imag)
    cycle = read_all(case, t0 + WINDOW * 741, [STATUS])
    case.write(cycle, STATUS, 0x40)
    cycle = read_all(case, cycle + WRITE_CYCLES, [STATUS])

    # overruns
    case.tx(t0 + WINDOW * 750 + 7, 1234, -4321)
    case.obs(t0 + WINDOW * 752 + OBS_PHASE + 3, -1234, 4321)
    cycle = read_all(case, t0 + WINDOW * 760, [STATUS])
    case.write(cycle, STATUS, 0x06)
    cycle = read_all(case, cycle + WRITE_CYCLES, [STATUS] + COUNTERS + COEFS[:4])
    case.end(max(cycle, t0 + WINDOW * windows) + 100)


def commit_phases(case):
    rng = np.random.default_rng(15)
    cycle = 0
    for parity in (0, 1):
        windows = 380
        cycle = boot(case, cycle)
        tx, obs, rx, taps = link(rng, windows)
        cycle = program(case, cycle + 2, settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps))
        t0 = even(cycle + 20) + parity
        streams(case, t0, tx, obs, rx)
        case.write(t0 + WINDOW * 200, CTRL, CANCEL)

        for phase in range(8):
            start = t0 + WINDOW * (210 + 20 * phase) + 2 * phase - parity
            first = leakage_channel(rng)
            second = leakage_channel(rng)
            case.write(start, TAP_BASE, tap_word(first[0].real))
            case.write(start, TAP_BASE + 4, tap_word(first[0].imag))
            case.write(start, CTRL, CANCEL | COMMIT)
            case.write(start, TAP_BASE, tap_word(second[0].real))
            case.write(start, TAP_BASE + 12, tap_word(second[1].imag))
            case.write(start, DELAY, TX_DELAY | ((TX_PHASE + phase) % 8 << 8))
            case.write(start, CTRL, CANCEL | COMMIT)
            read_all(case, start + 2, [STATUS, TAP_BASE, STATUS])
        cycle = read_all(case, t0 + WINDOW * windows, CONFIG + [STATUS])
        cycle += 40
    case.end(cycle + 60)


def collisions(case):
    rng = np.random.default_rng(16)
    windows = 600
    cycle = boot(case)
    cycle = read_all(case, cycle + 2, [ID] + CONFIG + COUNTERS + [TAP_BASE + 8 * (LEAK_TAPS - 1) + 4, COEF_BASE,
                                       0x03C, 0x0FC, TAP_BASE + 8 * LEAK_TAPS, 0x2FC, 0xFFC])
    tx, obs, rx, taps = link(rng, windows)
    cycle = program(case, cycle, settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps))
    t0 = even(cycle + 20)
    streams(case, t0, tx, obs, rx)

    # read and write of one address together
    cycle = t0 + WINDOW * 20
    targets = [CTRL, DELAY, GAIN, OBS_DELAY, RLS_LAMBDA, RLS_DELTA, RLS_THRESH, TAP_BASE + 24, TAP_BASE + 60, STATUS,
               ID, UPDATE_COUNT, COEF_BASE + 8, 0x03C]
    for n, address in enumerate(targets):
        for lag in range(3):
            data = int(rng.integers(0, 1 << 32))
            if address == CTRL:
                data = (data & ~(RESTART | COMMIT)) | CANCEL | ADAPT
            if address == STATUS:
                data &= 0x16
            case.write(cycle, address, data, aw_lag=lag, w_lag=2 - lag, b_lag=lag)
            case.read(cycle, address, ar_lag=lag, r_lag=2 - lag)
            case.read(cycle + 2, address)
            cycle += 40
        case.write(cycle, CTRL, CANCEL | ADAPT | COMMIT)
        cycle += 40

    # byte strobes
    for address, strobe in ((GAIN, 0x1), (GAIN, 0x2), (DELAY, 0x2), (DELAY, 0x1), (TAP_BASE + 16, 0x4),
                            (TAP_BASE + 20, 0x3), (OBS_DELAY, 0x0), (CTRL, 0x0), (RLS_THRESH, 0x2), (STATUS, 0x0)):
        case.write(cycle, address, int(rng.integers(0, 1 << 32)) | 0x0808, strobe=strobe)
        case.read(cycle, address)
        cycle += 30
    case.write(cycle, CTRL, CANCEL | ADAPT | COMMIT)
    cycle += 40

    # writes while a commit is pending
    for n in range(6):
        case.write(cycle, CTRL, CANCEL | ADAPT | COMMIT)
        shadowed = [GAIN, TAP_BASE + 8 * n, DELAY][n % 3]
        case.write(cycle, shadowed, int(rng.integers(0, 1 << 12)))
        case.write(cycle, [OBS_DELAY, RLS_THRESH, CTRL][n % 3], CANCEL | ADAPT | (n << 4))
        case.read(cycle, STATUS)
        case.read(cycle, shadowed)
        case.read(cycle, CTRL)
        cycle += 120

    # status clear against the hardware setting it
    window = (cycle - t0) // WINDOW + 4
    for n in range(16):
        event = t0 + WINDOW * window + 9
        case.tx(event, -777, 777)
        case.obs(event + 1, 555, -555)
        case.write(even(event - 16) + 2 * (n % 8) + (n // 8), STATUS, 0x06)
        read_all(case, event + 40, [STATUS])
        case.write(event + 60, STATUS, 0x06)
        window += 8

    cycle = read_all(case, t0 + WINDOW * windows, CONFIG + COUNTERS)
    case.end(cycle + 60)


def resets(case):
    rng = np.random.default_rng(17)
    windows = 900
    cycle = boot(case)
    tx, obs, rx, taps = link(rng, windows)
    writes = settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps)
    cycle = program(case, cycle + 2, writes)
    t0 = even(cycle + 20)
    streams(case, t0, tx, obs, rx)

    # core reset alone, then again ending one cycle later
    for n, window in enumerate((120, 300)):
        start = t0 + WINDOW * window + 5 + n
        length = CORE_RESET_MIN + 3
        case.write(start - 6, OBS_DELAY, 7)
        case.core_reset(start, 0)
        case.write(start + 4, RLS_THRESH, 99)
        case.read(start + 4, STATUS)
        case.core_reset(start + length, 1)
        case.read(start + length, CTRL)
        case.write(start + length, OBS_DELAY, 3)
        program(case, start + length + 2, writes)
        read_all(case, start + length + 1000, CONFIG + COUNTERS)

    # axi reset alone
    for n, window in enumerate((450, 520)):
        start = t0 + WINDOW * window + 3 + n
        case.write(start - 4, RLS_THRESH, 0x55)
        case.read(start - 4, CTRL)
        case.axi_reset(start, 0)
        case.write(start + 2, OBS_DELAY, 1)
        case.read(start + 2, OBS_DELAY)
        case.axi_reset(start + AXI_RESET_MIN + 2 * n, 1)
        read_all(case, start + 300, CONFIG + COUNTERS)

    # both together
    start = t0 + WINDOW * 600 + 11
    case.write(start - 2, GAIN, 0x0303)
    case.core_reset(start, 0)
    case.axi_reset(start, 0)
    case.write(start + 1, OBS_DELAY, 9)
    case.read(start + 1, STATUS)
    case.core_reset(start + max(CORE_RESET_MIN, AXI_RESET_MIN) + 4, 1)
    case.axi_reset(start + max(CORE_RESET_MIN, AXI_RESET_MIN) + 4, 1)
    program(case, start + 60, writes)
    cycle = read_all(case, t0 + WINDOW * windows, CONFIG + COUNTERS + COEFS[:4])
    case.end(cycle + 60)


def reset_min(case):
    rng = np.random.default_rng(18)
    windows = 700
    cycle = boot(case, core=CORE_RESET_MIN, axi=AXI_RESET_MIN)
    tx, obs, rx, taps = link(rng, windows)
    writes = settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps[:4])
    cycle = program(case, cycle, writes)
    t0 = even(cycle + 20)
    streams(case, t0, tx, obs, rx)

    cycle = t0 + WINDOW * 20
    for kind in ("core", "axi", "both"):
        for offset in range(TRANSFER_CYCLES):
            case.write(cycle, OBS_DELAY, 16 + offset)
            case.write(cycle, GAIN, offset | (offset << 8))
            start = cycle + offset
            if kind != "axi":
                case.core_reset(start, 0)
                case.core_reset(start + CORE_RESET_MIN, 1)
            if kind != "core":
                case.axi_reset(start, 0)
                case.axi_reset(start + AXI_RESET_MIN, 1)
            read_all(case, start + 40, [OBS_DELAY, GAIN, STATUS])
            if kind != "axi":
                program(case, start + 80, writes)
            cycle += 160 if kind == "axi" else 400
    cycle = read_all(case, max(cycle, t0 + WINDOW * windows), CONFIG + COUNTERS)
    case.end(cycle + 60)


def delay_after_reset(case):
    rng = np.random.default_rng(19)
    cycle = 0
    for delay, obs_delay in ((100, 240), (255, 0)):
        windows = 420
        cycle = boot(case, cycle)
        tx, obs, rx, taps = link(rng, windows)
        cycle = program(case, cycle, settings(delay=delay, phase=5, taps=taps, obs_delay=obs_delay, thresh=0))
        t0 = cycle + 1
        streams(case, t0, tx, obs, rx)
        cycle = read_all(case, t0 + WINDOW * windows, COUNTERS + COEFS[:4]) + 50
    case.end(cycle + 60)


def adapt_around_capture(case, t0, update):
    for k in range(16):
        case.write(capture_cycle(t0, update) - 100, CTRL, CANCEL)
        case.write(capture_cycle(t0, update + 1) - 24 + 2 * k, CTRL, CANCEL | ADAPT)
        read_all(case, capture_cycle(t0, update + 1) + 20, [STATUS, UPDATE_COUNT, SKIP_COUNT])
        update += 2
    return update


def rls_phases(case):
    rng = np.random.default_rng(20)
    windows = 16 * 150
    cycle = boot(case)
    tx, obs, rx, taps = link(rng, windows)
    writes = settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps, s=6)
    cycle = program(case, cycle + 2, writes)
    t0 = even(cycle + 20)
    streams(case, t0, tx, obs, rx)

    update = 4
    # restart in each window of an update
    for k in range(16):
        start = capture_cycle(t0, update) + WINDOW * k + (3 * k) % 16 - 10
        case.write(start, CTRL, CANCEL | ADAPT | RESTART)
        case.read(start + 8, STATUS)
        update += 2

    # restart landing with a capture, and again during the initialisation pass
    case.write(capture_cycle(t0, update) - 6, CTRL, CANCEL | ADAPT | RESTART)
    update += 2
    case.write(capture_cycle(t0, update) + 40, CTRL, CANCEL | ADAPT | RESTART)
    case.write(capture_cycle(t0, update) + 40, CTRL, CANCEL | ADAPT | RESTART | COMMIT)
    read_all(case, capture_cycle(t0, update) + 40, [STATUS, SKIP_COUNT])
    update += 2

    # lambda change in each window
    for k in range(16):
        start = capture_cycle(t0, update) + WINDOW * k + (5 * k) % 16 - 10
        case.write(start, RLS_LAMBDA, (5, 9, 2, 15)[k % 4])
        case.write(start + 40, OBS_DELAY, (OBS_DELAY_SET, OBS_DELAY_SET + 1, 255)[k % 3])
        update += 1

    # threshold change in each window, every other one high enough to skip
    read_all(case, capture_cycle(t0, update) - 40, [UPDATE_COUNT, SKIP_COUNT])
    for k in range(16):
        start = capture_cycle(t0, update) + WINDOW * k + (11 * k) % 16 - 10
        case.write(start, RLS_THRESH, (0xFFFF, THRESH)[k % 2])
        case.write(capture_cycle(t0, update) + 2 * (k % 6), RLS_THRESH, (THRESH, 0xFFFF)[k % 2])
        update += 1
    case.write(capture_cycle(t0, update) - 60, RLS_THRESH, THRESH)
    read_all(case, capture_cycle(t0, update) - 40, [UPDATE_COUNT, SKIP_COUNT])

    # freeze in each window, released in the next update
    for k in range(16):
        start = capture_cycle(t0, update) + WINDOW * k + (7 * k) % 16 - 10
        case.write(start, CTRL, CANCEL)
        case.write(start + WINDOW * 16, CTRL, CANCEL | ADAPT)
        case.read(start + 4, UPDATE_COUNT)
        update += 2

    update = adapt_around_capture(case, t0, update)

    # restart while frozen, with a new delta
    start = capture_cycle(t0, update) + 40
    case.write(start, CTRL, CANCEL)
    case.write(start, RLS_DELTA, DELTA_EXP + 3)
    case.write(start, CTRL, CANCEL | RESTART)
    read_all(case, start + 30, [STATUS, UPDATE_COUNT, SKIP_COUNT] + COEFS[:4])
    case.write(capture_cycle(t0, update + 3), CTRL, CANCEL | ADAPT)
    update += 6
    cycle = read_all(case, max(capture_cycle(t0, update), t0 + WINDOW * windows), COUNTERS + COEFS)

    # the same sweep with the frame started in an odd cycle
    windows = 16 * 36
    cycle = boot(case, cycle + 40)
    tx, obs, rx, taps = link(rng, windows)
    cycle = program(case, cycle + 2, writes)
    t0 = even(cycle + 20) + 1
    streams(case, t0, tx, obs, rx)
    update = adapt_around_capture(case, t0, 2)
    cycle = read_all(case, max(capture_cycle(t0, update), t0 + WINDOW * windows), COUNTERS + COEFS)
    case.end(cycle + 60)


def saturation(case):
    rng = np.random.default_rng(21)
    windows = 420
    cycle = boot(case)
    extremes = np.array([32767, -32768, 32767, 0, -32768, -32767])
    taps = np.array([(1 - 2 ** -17) * (1 if t % 2 else -1) * (1 - 1j) for t in range(LEAK_TAPS)])
    cycle = program(case, cycle + 2, settings(delay=0, phase=7, g3=15, g5=15, taps=taps, s=4, thresh=0))
    t0 = even(cycle + 20)

    tx = rng.choice(extremes, windows) + 1j * rng.choice(extremes, windows)
    obs = rng.choice(extremes, windows) + 1j * rng.choice(extremes, windows)
    streams(case, t0, tx, obs)
    rx = rng.choice(extremes, WINDOW * windows) + 1j * rng.choice(extremes, WINDOW * windows)
    case.stream(KIND_RX, t0, rx, period=1)

    cycle = read_all(case, t0 + WINDOW * 200, [STATUS] + COEFS)
    case.write(cycle, GAIN, 0)
    case.write(cycle, TAP_BASE, 0x20000)
    case.write(cycle, CTRL, CANCEL | ADAPT | COMMIT)
    cycle = read_all(case, t0 + WINDOW * windows, COUNTERS + COEFS + [TAP_BASE])

    # exact ties in the lambda step of pass e
    # below a magnitude of 2048 and at g5 = 0 the fifth-order terms are zero, so rows 8 to 11 stay at
    # delta = 2^22 and reach the cap once they lie 2^14 above the smallest diagonal. At -20 dBFS the
    # terms are rare and tiny, so the rows stay at the cap while the gain step moves their entries,
    # and at s = 4 the scaling by lambda of an entry with both rows at the cap ends in an exact tie
    # about once in 16. g5 = 6 then takes the rows off the cap, so that the ties reach the
    # coefficients. This seed gives ties with odd and even results in both parts of both P-units.
    rng = np.random.default_rng(12)
    phases = {"quiet": 352, "rare": 224, "fifth": 80}
    windows = sum(phases.values())
    first = dict(zip(phases, np.cumsum([0] + list(phases.values()))))
    cycle = boot(case, cycle + 40)
    x = uplink(rng, windows, -20.0)
    x[:first["rare"]] *= 1200 / 32768 / np.max(np.abs(x[:first["rare"]]))
    tx, obs, rx, taps = link_of(rng, x)
    cycle = program(case, cycle + 2, settings(delay=TX_DELAY, phase=TX_PHASE, g3=12, g5=0, taps=taps, s=4, delta=22))
    t0 = even(cycle + 20)
    streams(case, t0, tx, obs, rx)

    # the updates before the restart keep the delta latched at the reset
    case.write(t0 + WINDOW * 64 - 100, CTRL, CANCEL | ADAPT | RESTART)
    program(case, t0 + WINDOW * first["rare"] - 100, [(GAIN, G3), (CTRL, CANCEL | ADAPT | COMMIT)])
    program(case, t0 + WINDOW * first["fifth"] - 100, [(GAIN, G3 | (6 << 8)), (CTRL, CANCEL | ADAPT | COMMIT)])
    cycle = read_all(case, t0 + WINDOW * windows, COUNTERS + COEFS)

    # largest coefficient gain: with delta = 2^34 and a transmit input of one to three counts the
    # coefficient step drops only 8 to 11 bits, so its low product bits reach w
    rng = np.random.default_rng(55)
    windows = 16 * 40
    cycle = boot(case, cycle + 40)
    tx, obs, rx, taps = link(rng, windows, dbfs=-94.0)
    writes = settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps, s=4, delta=34, thresh=0)
    cycle = program(case, cycle + 2, writes + [(CTRL, CANCEL | ADAPT | RESTART)])
    t0 = even(cycle + 20)
    streams(case, t0, tx, obs, rx)
    for window in range(64, windows, 64):
        read_all(case, t0 + WINDOW * window, COEFS[:8])
    cycle = read_all(case, t0 + WINDOW * windows, COUNTERS + COEFS)
    case.end(cycle + 60)


# rounding ties

TIE_TAP = -(1 << 17)
TIE_PULSES = (("i", -32768), ("q", -32768), ("i", 16384), ("q", -16384), None, None)
PULSE_SPACING = 32
PULSE_SEARCH = 1 << 14


def rne_array(values, shift, half_up=False):
    quotient = values >> shift
    remainder = values - (quotient << shift)
    half = 1 << (shift - 1)
    tie = remainder == half
    if not half_up:
        tie &= (quotient & 1) == 1
    return quotient + ((remainder > half) | tie)


def sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def pulse_terms(i, q):
    power = i * i + q * q
    a3 = np.minimum(rne_array(power << G3, 15), A_LIMIT)
    root = np.minimum(rne_array(power << G5, 15), A_LIMIT)
    a5 = np.minimum(rne_array(root * root, 15), A_LIMIT)
    terms = [(i * 4, q * 4)]
    for gain in (a3, a5):
        terms.append((sat_array(rne_array(i * gain, 13), 18), sat_array(rne_array(q * gain, 13), 18)))
    return terms


def pulse_estimates(i, q, phase, w, half_up=None):
    """Estimates of the windows that one isolated transmit pulse reaches, with TIE_TAP as the only leakage tap."""
    samples = []
    for h in fracdelay_taps(phase):
        samples.append([sat_array(rne_array(h * x, 16, half_up == "fracdelay"), 16) for x in (i, q)])
    terms = [pulse_terms(*sample) for sample in samples]

    estimates = []
    for k in range(len(samples) + 3):
        real = np.zeros_like(i)
        imag = np.zeros_like(i)
        for delay in range(4):
            if not 0 <= k - delay < len(samples):
                continue
            for order, (u_i, u_q) in enumerate(terms[k - delay]):
                w_i, w_q = w[4 * order + delay]
                real = real + w_i * u_i + w_q * u_q
                imag = imag + w_i * u_q - w_q * u_i
        for part in (real, imag):
            pa = sat_array(rne_array(part, 15, half_up == "pamodel"), 18)
            estimates.append(sat_array(rne_array(TIE_TAP * pa, 19, half_up == "leakfir"), 16))
    return np.array(estimates)


def tie_pulse(rng, phase, w, fixed):
    """A pulse whose estimates change if the fractional delay (fixed part given) or the PA model rounds ties up."""
    unit = "fracdelay" if fixed else "pamodel"
    for _ in range(1 if fixed else 8):
        i = rng.integers(-32768, 32768, PULSE_SEARCH)
        q = rng.integers(-32768, 32768, PULSE_SEARCH)
        if fixed:
            part, value = fixed
            (i if part == "i" else q)[:] = value
        changed = (pulse_estimates(i, q, phase, w, unit) != pulse_estimates(i, q, phase, w)).any(axis=0)
        if changed.any():
            break
    pick = int(np.argmax(changed))
    return int(i[pick]), int(q[pick])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_coefficients(case):
    _, _, responses = simulate(case)
    words = [signed(data, 18) for _, kind, _, data in responses if kind == KIND_RDATA][-2 * COEFFICIENTS:]
    return list(zip(words[0::2], words[1::2]))


def rounding_ties(case):
    rng = np.random.default_rng(22)
    windows = 320
    pulse_windows = 64 + 8 * len(TIE_PULSES) * PULSE_SPACING
    cycle = boot(case)
    tx, obs, rx, _ = link(rng, windows)
    wanted = quantize(10 ** (-40 / 20) * (rng.standard_normal(pulse_windows) + 1j * rng.standard_normal(pulse_windows)))

    # a leakage tap of -1.0 alone makes every pa of 2 modulo 4 a tie of the FIR
    writes = settings(delay=TX_DELAY, phase=TX_PHASE, taps=np.zeros(LEAK_TAPS), ctrl=CANCEL | ADAPT)
    writes += [(TAP_BASE, TIE_TAP & 0x3FFFF), (CTRL, CANCEL | ADAPT | COMMIT)]
    cycle = program(case, cycle + 2, writes)
    t0 = even(cycle + 20)

    # adapt, then freeze
    def adapt(target):
        streams(target, t0, tx, obs, rx)
        target.write(t0 + WINDOW * windows, CTRL, CANCEL)
        return read_all(target, t0 + WINDOW * (windows + 40), COUNTERS + COEFS)

    # the pulses are searched on the frozen coefficients, so the case up to the freeze is simulated once on its own
    prefix = Case(case.name)
    prefix.records = list(case.records)
    prefix.end(adapt(prefix) + 60)
    w = read_coefficients(prefix)
    adapt(case)

    # isolated pulses at every phase
    window = windows + 64
    case.stream(KIND_RX, t0 + WINDOW * windows + RX_PHASE, wanted)
    for phase in range(8):
        case.write(t0 + WINDOW * (window - 16), DELAY, TX_DELAY | (phase << 8))
        case.write(t0 + WINDOW * (window - 16), CTRL, CANCEL | COMMIT)
        for fixed in TIE_PULSES:
            i, q = tie_pulse(rng, phase, w, fixed)
            case.tx(t0 + WINDOW * window, i, q)
            window += PULSE_SPACING
    cycle = read_all(case, t0 + WINDOW * window, COUNTERS + COEFS[:4] + [DELAY, TAP_BASE])
    case.end(cycle + 60)


def tap_holdoff(case):
    rng = np.random.default_rng(23)
    adapt_windows = 300
    spacing = 40
    windows = adapt_windows + 8 * spacing + 20
    cycle = boot(case)
    tx, obs, rx, taps = link(rng, windows)
    cycle = program(case, cycle + 2, settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps))
    t0 = even(cycle + 20)
    streams(case, t0, tx, obs, rx)
    case.write(t0 + WINDOW * (adapt_windows - 20), CTRL, CANCEL)

    # commit written in each even cycle of a window, so that some tap writes are accepted while it is pending
    for k in range(8):
        start = t0 + WINDOW * (adapt_windows + spacing * k) + 2 * k
        tap = (0, LEAK_TAPS - 1)[k % 2]
        value = 0.3 * np.exp(2j * np.pi * rng.uniform())
        words = [(TAP_BASE + 8 * tap, value.real), (TAP_BASE + 8 * tap + 4, value.imag)]
        case.write(start, CTRL, CANCEL | COMMIT)
        for address, part in words if k < 4 else words[::-1]:
            case.write(start, address, tap_word(part))
        case.read(start + 4, STATUS)
        case.read(start + 8, TAP_BASE + 8 * tap)
        case.read(start + 40, TAP_BASE + 8 * tap + 4)
    cycle = read_all(case, t0 + WINDOW * windows, [STATUS, CTRL, TAP_BASE, TAP_BASE + 8 * (LEAK_TAPS - 1) + 4])
    case.end(cycle + 60)


def cap_rows(case, settle=True):
    rng = np.random.default_rng(24)
    phases = {"fifth": 480, "nominal": 320, "low": 320, "again": 320}
    windows = sum(phases.values())
    first = dict(zip(phases, np.cumsum([0] + list(phases.values()))))
    cycle = boot(case)

    # below a magnitude of 2048, p2 stays under 2^22, where a5 rounds to zero at g5 = 0
    x = uplink(rng, windows, -20.0)
    fifth = slice(0, first["nominal"])
    low = slice(first["low"], first["again"])
    x[fifth] *= 1200 / 32768 / np.max(np.abs(x[fifth]))
    x[low] *= 40 / 32768 / np.max(np.abs(x[low]))

    # the pa changes gain and phase halfway through the first phase
    z = power_amplifier(x)
    change = phases["fifth"] // 2
    z[change:] *= 0.8 * np.exp(0.6j)
    taps = leakage_channel(rng)
    leak = np.convolve(delayed(z, RX_LAG), taps)[:windows]
    wanted = 10 ** (-60 / 20) * (rng.standard_normal(windows) + 1j * rng.standard_normal(windows))
    tx, obs, rx = quantize(x), quantize(delayed(z, OBS_LAG)), quantize(leak + wanted)

    # delta is latched by the initialisation pass, so a restart follows the settings
    writes = settings(delay=TX_DELAY, phase=TX_PHASE, g3=12, g5=0, taps=taps, s=4, delta=22)
    writes.append((CTRL, CANCEL | ADAPT | RESTART))
    cycle = program(case, cycle + 2, writes)
    t0 = even(cycle + 20)
    streams(case, t0, tx, obs, rx)

    def before(window):
        return t0 + WINDOW * window - 100

    case.write(before(change), RLS_LAMBDA, 9)
    read_all(case, before(first["nominal"]) - 400, [STATUS, UPDATE_COUNT] + COEFS)

    # nominal level and gains
    nominal = [(GAIN, G3 | (G5 << 8)), (RLS_LAMBDA, 4), (RLS_THRESH, THRESH), (CTRL, CANCEL | ADAPT | COMMIT)]
    # rows left at delta = 2^22 meet the loud phase with q far above 1, which rounding
    # turns into a negative diagonal within a few updates; a restart at 2^14 avoids it
    if settle:
        program(case, before(first["nominal"]), [(RLS_DELTA, 14)] + nominal)
        case.write(before(first["nominal"] + 64), CTRL, CANCEL | ADAPT | RESTART)
    else:
        program(case, before(first["nominal"]), nominal)
    read_all(case, before(first["low"]) - 400, [STATUS, UPDATE_COUNT] + COEFS)

    # low level, threshold off and a restart once the fractional delay holds only low samples
    case.write(before(first["low"]), RLS_THRESH, 0)
    case.write(before(first["low"] + 32), CTRL, CANCEL | ADAPT | RESTART)
    read_all(case, before(first["again"]) - 400, [STATUS, UPDATE_COUNT, SKIP_COUNT] + COEFS[:4])

    program(case, before(first["again"]), nominal)
    cycle = read_all(case, t0 + WINDOW * windows, COUNTERS + COEFS)
    case.end(cycle + 60)


def cap_kinds(case):
    kinds = {"no row": 0, "some rows": 0, "every row": 0}
    for result in case.updates:
        rows = bin(result.cap_rows).count("1")
        kinds["no row" if rows == 0 else "every row" if rows == TERMS else "some rows"] += 1
    counts = ", ".join(f"{kind} at the cap {count}" for kind, count in kinds.items())
    print(f"{case.name}: completed updates with {counts}")
    missing = [kind for kind, count in kinds.items() if count == 0]
    if missing:
        sys.exit(f"{case.name}: no completed update with {' or '.join(missing)} at the cap")


# rls fit at the ports

FIT_UPDATES = 300
FIT_TX_LIMIT = 4326
FIT_W_LIMIT = 11173
FIT_NOISE = 19
FIT_GAIN = 4
FIT_SPECIAL = (-32768, 32767, -32767, 0, 1, -1, 16384, -16384)


def fit_basis(tx):
    """u(f) for every window f at coarse delay 0, phase 0 and g3 = g5 = FIT_GAIN."""
    fracdelay = FracDelay()
    basis = Basis()
    return [basis.step(fracdelay.step((int(i), int(q)), 0), FIT_GAIN, FIT_GAIN) for i, q in tx]


def fit_observation(u, w, noise):
    real = sum(w_i * u_i + w_q * u_q for (u_i, u_q), (w_i, w_q) in zip(u, w))
    imag = sum(w_i * u_q - w_q * u_i for (u_i, u_q), (w_i, w_q) in zip(u, w))
    return [max(-32767, min(32767, rne(part, 17) + int(extra))) for part, extra in zip((real, imag), noise)]


def negative_diagonal(case):
    cap_rows(case, settle=False)


def diagonal_reloads(case):
    reloads = [capture for capture in case.captures if capture.status == "reload" and capture.q > 0]
    print(f"{case.name}: {len(reloads)} reloads with q positive")
    if not reloads:
        sys.exit(f"{case.name}: no reload with q positive")


def rls_fit(case):
    rng = np.random.default_rng(25)
    windows = WINDOW * (FIT_UPDATES + 2)
    cycle = boot(case)

    tx = rng.integers(-FIT_TX_LIMIT, FIT_TX_LIMIT + 1, (windows, 2))
    special = rng.random((windows, 2)) < 0.02
    tx[special] = rng.choice(FIT_SPECIAL, int(special.sum()))
    w_true = [tuple(int(part) for part in pair) for pair in rng.integers(-FIT_W_LIMIT, FIT_W_LIMIT + 1, (TERMS, 2))]
    noise = rng.integers(-FIT_NOISE, FIT_NOISE + 1, (windows, 2))

    # the update that captures u(f) in window f + 4 reads the observation entry of window f + 8
    u = fit_basis(tx)
    obs = np.zeros(windows, dtype=complex)
    for window in range(8, windows):
        i, q = fit_observation(u[window - 8], w_true, noise[window])
        obs[window] = i + 1j * q

    writes = [(RLS_LAMBDA, 4), (RLS_DELTA, 8), (RLS_THRESH, 0), (GAIN, FIT_GAIN | (FIT_GAIN << 8)), (DELAY, 0),
              (CTRL, COMMIT), (OBS_DELAY, 0), (CTRL, CANCEL | ADAPT | RESTART)]
    cycle = program(case, cycle + 2, writes)
    t0 = even(cycle + 100)
    streams(case, t0, tx[:, 0] + 1j * tx[:, 1], obs)

    # The first capture takes u of the window before the first sample, which is zero and reloads P.
    # The coefficients of update n are active from the capture of update n + 1.
    for update in range(1, FIT_UPDATES + 1):
        cycle = read_all(case, capture_cycle(t0, update + 1) + 8, COEFS)
    cycle = read_all(case, cycle, COUNTERS)
    case.end(max(cycle, t0 + WINDOW * windows) + 60)
    case.fit = (t0, u, w_true)


def fit_updates(case):
    t0, u, w_true = case.fit
    for capture in case.captures:
        window, phase = divmod(capture.cycle - t0, WINDOW)
        if phase or capture.u != (u[window - 4] if window >= 4 else [(0, 0)] * TERMS):
            sys.exit(f"{case.name}: the update captured in cycle {capture.cycle} did not take u of window {window - 4}")
    done = [capture for capture in case.captures if capture.status == "done"]
    if len(done) < FIT_UPDATES:
        sys.exit(f"{case.name}: {len(done)} of {FIT_UPDATES} updates completed")

    error = [np.linalg.norm([complex(*w) - complex(*true) for w, true in zip(capture.w, w_true)]) / 2 ** 15
             for capture in done[:FIT_UPDATES]]
    print(f"{case.name}: {len(done)} updates completed, mean norm of w - w_true over updates 150 to 300 "
          f"{np.mean(error[FIT_UPDATES // 2 - 1:]):.3f}")


# scan shift

# cycles from a capture to scan_en, cycles of shift, cycles to the core reset, cycles from it to the AXI reset
SCAN_SEQUENCES = ((90, 170, 1, 0), (93, 168, 2, 4), (94, 171, 1, 9), (96, 173, 3, 2))


def scan_shift(case):
    rng = np.random.default_rng(26)
    cycle = boot(case)
    tx, obs, rx, taps = link(rng, 640)
    writes = settings(delay=TX_DELAY, phase=TX_PHASE, taps=taps)
    cycle = program(case, cycle + 2, writes)
    t0 = even(cycle + 20)

    # functional state is free in shift, so the outputs are checked again only after both resets
    frame = t0
    update = 4
    case.scan_starts = []
    for offset, length, gap, axi_gap in SCAN_SEQUENCES:
        read_all(case, capture_cycle(frame, update - 1) + 16, COUNTERS + COEFS)
        start = capture_cycle(frame, update) + offset
        case.scan_starts.append(start)
        case.checking(start, False)
        case.scan(start, 1)
        case.scan(start + length, 0)

        low = start + length + gap
        case.core_reset(low, 0)
        case.core_reset(low + CORE_RESET_MIN, 1)
        axi = low + axi_gap + 1 - (low + axi_gap) % 2
        case.axi_reset(axi, 0)
        case.axi_reset(axi + 2, 1)
        release = max(low + CORE_RESET_MIN, axi + 2)
        case.checking(release + 6, True)
        cycle = program(case, release + 8, writes)

        # transmit samples up to two cycles after the reset are ignored
        frame = t0 + WINDOW * -(-(low + CORE_RESET_MIN + 2 - t0) // WINDOW)
        update = (cycle - frame) // (WINDOW * WINDOW) + 3

    cycle = read_all(case, capture_cycle(frame, update) + 16, COUNTERS + COEFS)
    windows = (cycle - t0) // WINDOW
    streams(case, t0, tx[:windows], obs[:windows], rx[:windows])
    case.end(cycle + 60)


def scan_captures(case):
    offsets = []
    for start in case.scan_starts:
        offsets.append(start - max(capture.cycle for capture in case.captures if capture.cycle < start))
        if not 90 <= offsets[-1] <= 96:
            sys.exit(f"{case.name}: scan_en rises in cycle {start}, not 90 to 96 cycles after a capture")
    print(f"{case.name}: scan_en rises {', '.join(map(str, offsets))} cycles after a capture")


CASES = {
    "workload": workload,
    "frozen": frozen,
    "idle": idle,
    "bursts": bursts,
    "commit_phases": commit_phases,
    "collisions": collisions,
    "resets": resets,
    "reset_min": reset_min,
    "delay_after_reset": delay_after_reset,
    "rls_phases": rls_phases,
    "saturation": saturation,
    "rounding_ties": rounding_ties,
    "tap_holdoff": tap_holdoff,
    "cap_rows": cap_rows,
    "negative_diagonal": negative_diagonal,
    "rls_fit": rls_fit,
    "scan_shift": scan_shift,
}

# a case that must reach given states of the model fails the generation when it misses one
REACHES = {"saturation": cap_kinds, "cap_rows": cap_kinds, "negative_diagonal": diagonal_reloads, "rls_fit": fit_updates,
           "scan_shift": scan_captures}

# reset_min carries reset_cycles, which is judged by its own rules and not the model
LENGTH_CASES = [name for name in CASES if name != "reset_min"]

if __name__ == "__main__":
    main()
