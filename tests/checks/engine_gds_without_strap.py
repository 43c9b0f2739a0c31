#!/usr/bin/env python3
# Bad engine GDS: its widest M5 shape removed
# The top's GDS check must find the engine drawn otherwise than this file.
# Usage: tests/checks/engine_gds_without_strap.py INPUT.gds OUTPUT.gds

import os
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Take the shape of largest area, a supply strap, which no other shape covers
shapes = top.shapes(layout.layer(50, 0))
widest = max(shapes.each(), key=lambda shape: shape.bbox().area())
print(f"engine_gds_without_strap: removing {widest} from {top.name} in {source}")
shapes.erase(widest)

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
layout.write(target)
print(f"engine_gds_without_strap: wrote {target}")
