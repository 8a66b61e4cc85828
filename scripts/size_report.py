#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

MACROS = ("fakeram7_256x32", "fakeregfile_128x64")

UNITS = [
    ("RLS engine", ("u_rls",)),
    ("  P-unit 0", ("u_rls.u_punit0",)),
    ("  P-unit 1", ("u_rls.u_punit1",)),
    ("  scalar unit", ("u_rls.u_scalar",)),
    ("  divider and sequencer", ("u_rls.u_div", "u_rls.u_seq")),
    ("PA model", ("u_pamodel",)),
    ("leakage FIR", ("u_leakfir",)),
    ("basis generator", ("u_basis",)),
    ("fractional delay", ("u_fracdelay",)),
    ("register file and AXI front end", ("u_regs", "u_axi")),
    ("receive path, ports, rings, frame, reset", ("u_rxpath", "u_inport", "u_txdelay", "u_obsbuf", "u_frame", "u_reset")),
    ("top level and memory wrappers", ("", "u_txd", "u_obs", "u_cov0", "u_cov1")),
]


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def instance_of(module):
    return module.split("$sic.", 1)[1] if "$sic." in module else ""


def parse_units(text):
    modules = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        name = block.split(" ===", 1)[0]
        if name == "design hierarchy":
            continue
        cells = flops = 0
        macro_area = 0.0
        for count, area, kind in re.findall(r"^\s+(\d+)\s+(\S+)\s+(\S+)$", block, flags=re.M):
            if kind.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
                cells += int(count)
                if kind.startswith("DFF"):
                    flops += int(count)
            elif kind in MACROS:
                macro_area += float(area)
        area = re.search(r"^\s+Chip area for (?:top )?module '\\\S+': ([\d.]+)$", block, flags=re.M)
        if not area:
            raise Missing(f"no area for module {name}")
        modules[instance_of(name)] = (cells, flops, float(area.group(1)) - macro_area)
    if "" not in modules:
        raise Missing("no top module in the unit synthesis")
    return modules


def unit_rows(modules):
    def within(prefixes):
        picked = [0, 0, 0.0]
        for instance, figures in modules.items():
            for prefix in prefixes:
                if instance == prefix or (prefix and instance.startswith(prefix + ".")):
                    picked = [a + b for a, b in zip(picked, figures)]
                    break
        return picked

    rows = []
    for label, prefixes in UNITS:
        if "" in prefixes:
            figures = [a + b for a, b in zip(modules[""], within(prefixes[1:]))]
        else:
            figures = within(prefixes)
        rows.append((label, figures))
    total = [sum(figures[i] for figures in modules.values()) for i in range(3)]
    counted = [sum(row[1][i] for row in rows if not row[0].startswith(" ")) for i in range(3)]
    if counted[0] != total[0]:
        raise Missing(f"units hold {counted[0]} cells against {total[0]} in all modules")
    rows.append(("total, hierarchy kept", total))
    return rows


def parse_flat(text):
    area = re.search(r"Chip area for module '\\sic': ([\d.]+)", text)
    if not area:
        raise Missing("no chip area in the flat statistics")
    macro_area = sum(float(a) for a, kind in re.findall(r"^\s+\d+\s+(\S+)\s+(\S+)$", text, flags=re.M) if kind in MACROS)
    return float(area.group(1)) - macro_area


def parse_size_check(text):
    report = json.loads(text)
    check = report.get("checks", {}).get("size")
    if not check:
        raise Missing("the sign-off report has no size check")
    items = {item["name"]: item for item in check["items"]}
    if "cells" not in items:
        raise Missing("the size check has no cells item")
    return check["status"], items["cells"]["text"], report.get("figures", {})


def unit_of(pin):
    name = pin.split("/")[0]
    if "." not in name:
        return "port" if "/" not in pin else "top level"
    parts = name.split(".")
    if parts[0] == "u_rls" and parts[1] in ("u_punit0", "u_punit1", "u_scalar"):
        return ".".join(parts[:2])
    return parts[0]


def parse_timing(text):
    clocks = {}
    units = {}
    ends = []
    for line in text.splitlines()[1:]:
        clock, slack, start, end = line.split("\t")
        slack = float(slack)
        worst, negative, count, failing = clocks.get(clock, (slack, 0.0, 0, 0))
        clocks[clock] = (min(worst, slack), negative + min(slack, 0.0), count + 1, failing + (slack < 0))
        unit = unit_of(end)
        if unit not in units or slack < units[unit][0]:
            units[unit] = (slack, start, end)
        ends.append((slack, clock, start, end))
    if not ends:
        raise Missing("no endpoint in the timing report")
    ends.sort(key=lambda item: item[0])
    return clocks, units, ends


def main():
    folder = Path(sys.argv[1])
    taps = sys.argv[2:]
    problems = []
    units = {}
    summaries = {}
    for length in taps:
        build = folder / f"taps{length}"
        lines = [f"LEAK_TAPS {length} ({build})"]
        try:
            status, text, figures = parse_size_check(read(build / "signoff-size" / "report.json"))
            lines.append(f"  size check: {status.upper()}, {text}")
            lines.append(f"  flat netlist: {figures['synth_cells']:,} standard cells, {figures['logic_cells']:,} without buffers"
                         f" and ties, {figures['registers']:,} registers, {parse_flat(read(build / 'reports' / 'synth_stat.txt')):.1f} um2")
            lines.append(f"  against the planned 115,000: {figures['synth_cells'] - 115000:+,d} cells ({figures['synth_cells'] / 1150:.1f}%)")
            if status != "pass":
                problems.append(f"size check {status} at {length} taps")
        except (Missing, KeyError, ValueError) as error:
            problems.append(f"{length} taps: {error}")
            lines.append(f"  size check: not read ({error})")
        try:
            units[length] = unit_rows(parse_units(read(build / "reports" / "synth_units.txt")))
        except Missing as error:
            problems.append(f"{length} taps: {error}")
        try:
            clocks, worst_units, ends = parse_timing(read(build / "reports" / "synth_timing_ends.tsv"))
            for clock, (worst, negative, count, failing) in sorted(clocks.items()):
                lines.append(f"  setup at SS, {clock}: worst {worst:+.1f} ps, TNS {negative / 1000:.3f} ns, "
                             f"{failing} of {count} endpoints failing")
            lines.append("  worst endpoint by unit:")
            for unit, (slack, start, end) in sorted(worst_units.items(), key=lambda item: item[1][0]):
                lines.append(f"    {slack:+8.1f}  {unit:16}  {start} -> {end}")
            lines.append("  worst paths:")
            for slack, clock, start, end in ends[:5]:
                lines.append(f"    {slack:+8.1f}  {clock:4}  {start} -> {end}")
        except (Missing, ValueError) as error:
            problems.append(f"{length} taps: {error}")
            lines.append(f"  timing: not read ({error})")
        summaries[length] = lines

    print("Cells, flops and cell area (um2) per unit, hierarchy kept, macros aside")
    present = [length for length in taps if length in units]
    print(f"  {'unit':42}" + "".join(f"{length + ' taps':>26}" for length in present))
    if present:
        for index, (label, _) in enumerate(units[present[0]]):
            row = ""
            for length in present:
                cells, flops, area = units[length][index][1]
                row += f"{cells:>10,} {flops:>6,} {area:>8.1f}"
            print(f"  {label:42}{row}")
    print()
    for length in taps:
        print("\n".join(summaries[length]))
        print()
    for problem in problems:
        print(f"size_report: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
