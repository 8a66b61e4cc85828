#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))

from gen_cases import LENGTH_CASES  # noqa: E402

LENGTHS = (12, 16, 32)


def case_folder(taps):
    return "tests/cases" if taps == 12 else f"tests/cases_taps{taps}"


def case_names(taps):
    # the main bench covers every other run at 12 taps
    return ["tap_holdoff"] if taps == 12 else LENGTH_CASES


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
        missing = [name for name in case_names(taps) if not (folder / f"{name}.stim.hex").is_file()]
        if missing:
            sys.exit(f"design_lengths: no case files in {folder} for {', '.join(missing)}")

        design = json.loads(json.dumps(base))
        defines = [define for define in design.get("defines") or [] if not define.startswith("SIC_LEAK_TAPS=")]
        design["defines"] = defines + [f"SIC_LEAK_TAPS={taps}"]
        design["bench"]["data"] = [case_folder(taps)]
        design["bench"]["plusargs"] = [f"+test={name} +cases={case_folder(taps)}" for name in case_names(taps)]

        target = pathlib.Path(options.out) / f"taps{taps}" / "design.json"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"{target}: {len(design['bench']['plusargs'])} runs")


if __name__ == "__main__":
    main()
