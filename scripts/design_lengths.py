#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))

from gen_cases import LENGTH_CASES  # noqa: E402

LENGTHS = (12, 16, 32)
RUN_LIMIT = 12


def case_folder(taps):
    return "tests/cases" if taps == 12 else f"tests/cases_taps{taps}"


def case_names(taps, base):
    # the main bench covers its own runs at 12 taps
    if taps != 12:
        return LENGTH_CASES
    main_runs = [entry.split()[0].removeprefix("+test=").split(",")[0] for entry in base["bench"]["plusargs"]]
    return [name for name in LENGTH_CASES if name not in main_runs]


# the sign-off command takes at most twelve runs a design, so the runs of a length may fill more than one
def designs(taps, base):
    names = case_names(taps, base)
    parts = [names[n:n + RUN_LIMIT] for n in range(0, len(names), RUN_LIMIT)]
    return [(f"taps{taps}" + (f"-{k + 1}" if k else ""), part) for k, part in enumerate(parts)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--out", default=str(ROOT / "build" / "lengths"))
    parser.add_argument("lengths", nargs="*", type=int, default=list(LENGTHS))
    options = parser.parse_args()

    base = json.loads(pathlib.Path(options.design).read_text())
    for taps in options.lengths:
        if taps not in LENGTHS:
            parser.error(f"no runs chosen for {taps} taps")
        folder = ROOT / case_folder(taps)
        missing = [name for name in case_names(taps, base) if not (folder / f"{name}.stim.hex").is_file()]
        if missing:
            sys.exit(f"design_lengths: no case files in {folder} for {', '.join(missing)}")

        for name, runs in designs(taps, base):
            design = json.loads(json.dumps(base))
            defines = [define for define in design.get("defines") or [] if not define.startswith("SIC_LEAK_TAPS=")]
            design["defines"] = defines + [f"SIC_LEAK_TAPS={taps}"]
            design["bench"]["data"] = [case_folder(taps)]
            design["bench"]["plusargs"] = [f"+test={run} +cases={case_folder(taps)}" for run in runs]

            target = pathlib.Path(options.out) / name / "design.json"
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(json.dumps(design, indent=2) + "\n")
            print(f"{target}: {len(runs)} runs")


if __name__ == "__main__":
    main()
