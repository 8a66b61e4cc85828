#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--scope", default="sic_power_tb.bench.dut")
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
parser.add_argument("--skip", nargs="*", default=["clk", "aclk"])
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"saif_window: {message}")


instance_pattern = re.compile(r"^\s*\(INSTANCE\s+(\S+)")
net_pattern = re.compile(r"^\s*\((\S+)\s+((?:\(\w+\s+\d+\)\s*)+)\)\s*$")
state_pattern = re.compile(r"\((\w+)\s+(\d+)\)")
scale_units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}

scope = arguments.scope.split(".")
stack = []
depth = 0
duration = None
scale_ns = None
signals = {}

with open(arguments.source) as source:
    for line in source:
        if duration is None or scale_ns is None:
            match = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
            if match:
                if match.group(2) not in scale_units:
                    fail(f"unknown time unit {match.group(2)}")
                timescale = f"{match.group(1)} {match.group(2)}"
                scale_ns = int(match.group(1)) * scale_units[match.group(2)]
            match = re.search(r"\(DURATION\s+(\d+)\)", line)
            if match:
                duration = int(match.group(1))
        match = instance_pattern.match(line)
        if match:
            stack.append((match.group(1).replace("\\", ""), depth))
            depth += line.count("(") - line.count(")")
            continue
        match = net_pattern.match(line)
        if match:
            path = [name for name, _ in stack]
            if path[:len(scope)] == scope:
                states = dict((key, int(value)) for key, value in state_pattern.findall(match.group(2)))
                signals[(tuple(path[len(scope):]), match.group(1).replace("\\", ""))] = states
            continue
        depth += line.count("(") - line.count(")")
        while stack and depth <= stack[-1][1]:
            stack.pop()

if duration is None or scale_ns is None:
    fail(f"no TIMESCALE or DURATION in {arguments.source}")
if not signals:
    fail(f"no signal under {arguments.scope} in {arguments.source}")

# the dump starts at the window opening and the run stops at its close
window = round((arguments.to_ns - arguments.from_ns) / scale_ns)
if window <= 0:
    fail(f"empty window {arguments.from_ns} to {arguments.to_ns} ns")
if abs(duration * scale_ns - arguments.to_ns) > 1.0:
    fail(f"SAIF ends at {duration * scale_ns:.3f} ns, the window at {arguments.to_ns:.3f} ns")


seconds = window * scale_ns * 1e-9
activity = {}
unknown = 0
for (path, name), states in signals.items():
    high = min(states.get("T1", 0), window)
    density = states.get("TC", 0) / seconds
    duty = high / window
    if states.get("TX", 0) > 0:
        unknown += 1
    if not path and name not in arguments.skip:
        activity[name] = (density, duty)

    # a register bit becomes a flop named after it, and an RTL cell (clock gate, memory) keeps its pins
    activity[".".join(path + (name,)) + "_reg"] = (density, duty)
    if path:
        activity[".".join(path) + "/" + name] = (density, duty)

with open(arguments.target, "w") as target:
    target.write(f"set activity_window_ns {{{arguments.from_ns} {arguments.to_ns}}}\n")
    target.write("set activity [dict create \\\n")
    for key, (density, duty) in activity.items():
        target.write(f"  {{{key}}} {{{density:.6g} {duty:.6g}}} \\\n")
    target.write("]\n")

    # element widths of RTL arrays, to match registers that synthesis packed into words
    widths = {}
    for key in activity:
        match = re.match(r"^(.*)\[\d+\]\[(\d+)\]_reg$", key)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    target.write("set activity_widths [dict create \\\n")
    for base, width in widths.items():
        target.write(f"  {{{base}}} {width} \\\n")
    target.write("]\n")

print(f"saif_window: {len(signals)} signal bits, window {arguments.from_ns:.3f} to {arguments.to_ns:.3f} ns, "
      f"{unknown} bits unknown for part of it")
