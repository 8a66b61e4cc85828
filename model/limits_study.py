import argparse
import importlib
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "tests"))

from sicmodel import rls  # noqa: E402
from test_rls import Link, basis_vector, q_value, quantise, run_link, to_complex  # noqa: E402
from test_tracking import FloatRls, complex_gaussian, observation, quantise_u  # noqa: E402

S_TRACKING = 8
RELOAD_DELTAS = (12, 14, 16, 18, 20)
CONVERGENCE_UPDATES = 400
WINDOW = slice(200, 400)
LEVELS = ((-10, 3), (-20, 7), (-30, 10))
PRECISION_UPDATES = 3000
PRECISION_TAIL = 200
PRECISION_UU = 0.4
PRECISION_DELTAS = (8, 12, 16)
TONE_UPDATES = 10_000
TONE_S = (8, 10, 11, 12)
RULE_UPDATES = 3000
RULE_CASES = ((0, 1e-4), (3, 1e-6), (3, 1e-5), (3, 1e-4))
STEP_UPDATES = 1500
STEP_S = (4, 8, 12)


def load_release(folder):
    """sicmodel.rls of another model tree, imported beside the checkout's own."""
    folder = pathlib.Path(folder).resolve()
    own = {name: module for name, module in sys.modules.items() if name.split(".")[0] == "sicmodel"}
    for name in own:
        del sys.modules[name]
    sys.path.insert(0, str(folder))
    try:
        module = importlib.import_module("sicmodel.rls")
    finally:
        sys.path.remove(str(folder))
        for name in [name for name in sys.modules if name.split(".")[0] == "sicmodel"]:
            del sys.modules[name]
        sys.modules.update(own)
    if pathlib.Path(module.__file__).resolve().parent.parent != folder:
        sys.exit(f"{folder} holds no sicmodel package")
    return module


def scale(engine):
    # release 1.4 has no matrix scale, so its q is in true units already
    return getattr(engine, "g_m", 1 << 24) * 2.0**-24


def decibels(errors, noises):
    return 10 * math.log10(errors[WINDOW].mean() / noises[WINDOW].mean())


def reload_updates(results):
    return [n for n, result in enumerate(results) if result.status == "reload"]


def reload_cell(updates):
    if not updates:
        return "none"
    if len(updates) == 1:
        return f"1, at update {updates[0]:,}"
    return f"{len(updates)}, the first at update {updates[0]:,}"


def gaussian_reloads(model, delta_exp):
    engine = model.RlsEngine(delta_exp=delta_exp)
    errors, noises, results = run_link(engine, Link(-10, 3, 3), CONVERGENCE_UPDATES, S_TRACKING)
    return reload_updates(results), decibels(errors, noises)


def convergence(model, level, gain, delta_exp):
    engine = model.RlsEngine(delta_exp=delta_exp)
    errors, noises, results = run_link(engine, Link(level, gain, gain), CONVERGENCE_UPDATES, S_TRACKING)
    return decibels(errors, noises), len(reload_updates(results))


def precision_data(seed=1):
    """Terms 0 to 3 complex Gaussian with a mean u^H u of 0.4, terms 4 to 11 zero."""
    rng = np.random.default_rng(seed)
    rms = math.sqrt(PRECISION_UU / 4)
    w_true = complex_gaussian(rng, 0.1, rls.TERMS)
    w_true[4:] = 0
    data = []
    for _ in range(PRECISION_UPDATES):
        u = complex_gaussian(rng, rms, rls.TERMS)
        u[4:] = 0
        u = quantise_u(u)
        data.append((u, observation(rng, w_true, u)))
    return data


def precision_model(model, data, s, delta_exp):
    engine = model.RlsEngine(delta_exp=delta_exp)
    tail = []
    results = []
    for n, (u, d) in enumerate(data):
        g = scale(engine)
        results.append(engine.update(u, True, d, s, 1))
        if n >= PRECISION_UPDATES - PRECISION_TAIL and results[-1].status == "done":
            tail.append(q_value(results[-1]) / g)
    return np.mean(tail) * 2.0**s, reload_updates(results)


def q_cell(ratio, reloads):
    # q right after a reload starts again from delta * u^H u, so such a mean is no steady state
    if any(n >= PRECISION_UPDATES - PRECISION_TAIL for n in reloads):
        return f"{ratio:,.2f} (reload in the last {PRECISION_TAIL})"
    return f"{ratio:,.2f}"


def precision_float(data, s, delta_exp):
    reference = FloatRls(2.0**delta_exp, s)
    tail = []
    for n, (u, d) in enumerate(data):
        vector = np.array([complex(re, im) for re, im in u]) / 2.0**17
        if n >= PRECISION_UPDATES - PRECISION_TAIL:
            tail.append(np.vdot(vector, reference.p @ vector).real)
        reference.update(vector, complex(*d) / 2**15)
    return np.mean(tail) * 2.0**s


def tone_reloads(model, s, delta_exp):
    engine = model.RlsEngine(delta_exp=delta_exp)
    link = Link(-20, 7, 7, tone=0.37)
    updates = []
    for n in range(TONE_UPDATES):
        u, d, _ = link.draw()
        if engine.update(u, True, d, s, 1).status == "reload":
            updates.append(n)
    return updates


def strong_pa(model, gain, noise, s=8, delta_exp=8):
    """-20 dBFS complex Gaussian through the basis generator into a PA with w_0 = 0.9,
    w_4 = -0.3 and w_8 = 0.1: mean norm of w - w_true over the second half for the model
    and floating point, and the spread of the floating-point diagonal in octaves."""
    rng = np.random.default_rng(11)
    engine = model.RlsEngine(delta_exp=delta_exp)
    reference = FloatRls(2.0**delta_exp, s)
    w_true = np.zeros(rls.TERMS, dtype=complex)
    w_true[[0, 4, 8]] = (0.9, -0.3, 0.1)
    xi, xq = quantise(complex_gaussian(rng, 0.1, RULE_UPDATES + 3))
    model_error = []
    float_error = []
    for n in range(3, RULE_UPDATES + 3):
        u = basis_vector(xi, xq, n, gain, gain)
        vector = to_complex(u, 17)
        i, q = quantise(np.array([np.vdot(w_true, vector) + complex_gaussian(rng, noise)]))
        d = (int(i[0]), int(q[0]))
        reference.update(vector, complex(*d) / 2**15)
        engine.update(u, True, d, s, 0)
        model_error.append(np.linalg.norm(to_complex(engine.w, 15) - w_true))
        float_error.append(np.linalg.norm(reference.w - w_true))
    diagonal = np.diag(reference.p).real
    half = RULE_UPDATES // 2
    return np.mean(model_error[half:]), np.mean(float_error[half:]), math.log2(diagonal.max() / diagonal.min())


def level_step(model, s, delta_exp=12):
    """Complex Gaussian through the basis generator (g3 = g5 = 3) at -30 dBFS, then at -10 dBFS,
    with the fifth-order terms held at zero: updates whose P is not positive definite, checked
    every tenth update, and reloads."""
    rng = np.random.default_rng(7)
    engine = model.RlsEngine(delta_exp=delta_exp)
    w_true = complex_gaussian(rng, 0.1, rls.TERMS)
    x = np.concatenate([complex_gaussian(rng, 10**(-30 / 20), STEP_UPDATES + 3),
                        complex_gaussian(rng, 10**(-10 / 20), STEP_UPDATES)])
    xi, xq = quantise(x)
    indefinite = 0
    checked = 0
    reloads = 0
    for n in range(3, len(x)):
        u = basis_vector(xi, xq, n, 3, 3)
        u[8:] = [(0, 0)] * 4
        reloads += engine.update(u, True, observation(rng, w_true, u), s, 1).status == "reload"
        if n % 10 == 0:
            stored = np.array([[complex(*entry) for entry in row] for row in engine.p])
            indefinite += np.linalg.eigvalsh(stored)[0] <= 0
            checked += 1
    return indefinite, checked, reloads


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {entry}" for entry in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", metavar="FOLDER",
                        help="model folder of release 1.4 (an extract of git archive a291608 model)")
    args = parser.parse_args()
    models = [("model", rls)]
    if args.release:
        models.append(("release 1.4", load_release(args.release)))
    names = [name for name, _ in models]

    print(f".. generated by model/limits_study.py: {' and '.join(names)}")
    print()

    # reloads at -10 dBFS
    rows = []
    for delta_exp in RELOAD_DELTAS:
        row = [f"2^{delta_exp}"]
        for _, model in models:
            updates, level = gaussian_reloads(model, delta_exp)
            row += [reload_cell(updates), f"{level:+.1f}"]
        rows.append(row)
    header = ["δ"] + [f"{heading}, {name}" for name in names
                      for heading in ("reloads", "error against noise (dB)")]
    print(list_table(f"Complex Gaussian input at -10 dBFS (g3 = g5 = 3), s = {S_TRACKING}, "
                     f"first {CONVERGENCE_UPDATES} updates; error over updates 200 to 400",
                     header, rows))
    print()

    # convergence against level
    rows = []
    for level, gain in LEVELS:
        row = [f"{level} dBFS (g = {gain})"]
        for _, model in models:
            for delta_exp in (8, 12):
                value, reloads = convergence(model, level, gain, delta_exp)
                row.append(f"{value:+.1f}" + (f", {reloads} reloads" if reloads else ""))
        rows.append(row)
    header = ["Level"] + [f"δ = 2^{delta_exp}, {name}" for name in names for delta_exp in (8, 12)]
    print(list_table(f"Mean error power over updates 200 to 400 against the noise power (dB), "
                     f"s = {S_TRACKING}", header, rows))
    print()

    # precision of the shared exponent
    data = precision_data()
    rows = []
    for s in (8, 12):
        for delta_exp in PRECISION_DELTAS:
            row = [s, f"2^{delta_exp}", f"{precision_float(data, s, delta_exp):.2f}"]
            for _, model in models:
                ratio, reloads = precision_model(model, data, s, delta_exp)
                row += [q_cell(ratio, reloads), reload_cell(reloads)]
            rows.append(row)
    header = ["s", "δ", "floating point"] + [f"{heading}, {name}" for name in names
                                             for heading in ("q", "reloads")]
    print(list_table(f"Mean q over the last {PRECISION_TAIL} of {PRECISION_UPDATES:,} updates in "
                     f"units of 2^-s, terms 0 to 3 complex Gaussian (u^H u = {PRECISION_UU}), "
                     "terms 4 to 11 zero", header, rows))
    print()

    # reloads of a single tone
    rows = []
    for s in TONE_S:
        row = [s]
        for _, model in models:
            for delta_exp in (8, 12):
                row.append(reload_cell(tone_reloads(model, s, delta_exp)))
        rows.append(row)
    header = ["s"] + [f"δ = 2^{delta_exp}, {name}" for name in names for delta_exp in (8, 12)]
    print(list_table(f"Reloads in {TONE_UPDATES:,} updates of a single tone at -20 dBFS (g = 7)",
                     header, rows))
    print()

    # the tracking rule against the spread of the diagonal and the noise
    rows = []
    for gain, noise in RULE_CASES:
        row = [f"g = {gain}, noise {noise:g}"]
        for _, model in models:
            model_error, float_error, spread = strong_pa(model, gain, noise)
            row.append(f"{model_error:.4f}")
        rows.append(row + [f"{float_error:.4f}", f"2^{spread:.1f}"])
    header = ["Case"] + [f"error, {name}" for name in names] + ["error, floating point", "diagonal spread"]
    print(list_table(f"Strong PA at -20 dBFS, s = 8, δ = 2^8, mean norm of w - w_true over the last "
                     f"{RULE_UPDATES // 2:,} of {RULE_UPDATES:,} updates", header, rows))
    print()

    # a step of the transmit level
    rows = []
    for s in STEP_S:
        row = [s]
        for _, model in models:
            indefinite, checked, reloads = level_step(model, s)
            row.append(f"{indefinite} of {checked}, " + ("no reload" if not reloads else
                                                          "1 reload" if reloads == 1 else f"{reloads} reloads"))
        rows.append(row)
    header = ["s"] + [f"P not positive definite, {name}" for name in names]
    print(list_table(f"Step from -30 to -10 dBFS after {STEP_UPDATES:,} updates, fifth-order terms "
                     "at zero, δ = 2^12", header, rows))


if __name__ == "__main__":
    main()
