#!/usr/bin/env python3
# Bad engine GDS: its top cell renamed
# The top's GDS merge must refuse a block whose top cell is no macro of the DEF.
# Usage: tests/checks/engine_gds_renamed.py INPUT.gds OUTPUT.gds

import os
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
name = top.name
top.name = f"{name}_renamed"
print(f"engine_gds_renamed: {name} of {source} renamed {top.name}")

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
layout.write(target)
print(f"engine_gds_renamed: wrote {target}")
