#!/usr/bin/env python3
# Bad timing model: one output's clock-to-output rise table scaled
# The views' read-back check must find that output late against flat timing.
# Usage: tests/checks/liberty_scaled_arc.py INPUT.lib PIN FACTOR OUTPUT.lib

import os
import re
import sys

source, pin, factor, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
with open(source) as library:
    lines = library.readlines()

# Find the pin's clock-to-output arc and scale its cell_rise values
in_pin = False
in_arc = False
in_table = False
scaled = 0
for number, line in enumerate(lines):
    if re.match(r'\s*pin\("?' + re.escape(pin) + r'"?\)\s*\{', line):
        in_pin = True
    elif in_pin and re.match(r'\s*pin\(', line):
        break
    elif in_pin and "timing_type : rising_edge" in line:
        in_arc = True
    elif in_arc and line.strip().startswith("cell_rise"):
        in_table = True
    elif in_table and line.strip().startswith("values"):
        values = re.search(r'"([^"]*)"', line).group(1).split(",")
        values = ",".join(f"{float(value) * factor:.5f}" for value in values)
        lines[number] = re.sub(r'"[^"]*"', f'"{values}"', line)
        scaled += 1
        break
if scaled != 1:
    sys.exit(f"liberty_scaled_arc: no rising_edge cell_rise table of {pin} in {source}")
print(f"liberty_scaled_arc: cell_rise of {pin}'s clock arc in {source} scaled by {factor}")

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as library:
    library.writelines(lines)
print(f"liberty_scaled_arc: wrote {target}")
