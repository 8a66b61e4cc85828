#!/usr/bin/env python3
import pathlib
import re
import sys

# Icarus has no array parameters, so the fractional-delay prototype is rewritten as a
# case function in a scratch copy. Both files keep their contents otherwise.

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

package = (source / "sic_fracdelay_pkg.sv").read_text()
values = re.findall(r"-?\d+'sd\d+", package)
count = re.search(r"localparam int TAP_COUNT = (\d+);", package)
if count is None or len(values) != int(count.group(1)):
    sys.exit(f"icarus_taps: cannot read the taps of {source / 'sic_fracdelay_pkg.sv'}")
index_bits = (len(values) - 1).bit_length()

lines = [
    "package sic_fracdelay_pkg;",
    "",
    f"  localparam int TAP_COUNT = {len(values)};",
    "",
    f"  function automatic logic signed [17:0] tap_rom(input logic [{index_bits - 1}:0] index);",
    "    case (index)",
]
for index, value in enumerate(values):
    lines.append(f"      {index_bits}'d{index}: tap_rom = {value};")
lines += ["      default: tap_rom = 'x;", "    endcase", "  endfunction", "", "endpackage", ""]
(target / "sic_fracdelay_pkg.sv").write_text("\n".join(lines))

body = (source / "sic_fracdelay.sv").read_text()
body, uses = re.subn(r"\bTAPS\[([^\]]+)\]", r"tap_rom(\1)", body)
if uses == 0 or "TAPS" in body:
    sys.exit(f"icarus_taps: no single-index use of TAPS in {source / 'sic_fracdelay.sv'}")
(target / "sic_fracdelay.sv").write_text(body)
