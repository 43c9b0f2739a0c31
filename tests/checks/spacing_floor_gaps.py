#!/usr/bin/env python3
"""Known bad input for scripts/spacing_floor.py

Writes a small GDS, cell gaps, with one gap under 18 nm on each of M1, M2
and M3 where a wire's end (an 18 nm edge) faces the side of a long wire,
12 nm apart, and one line end 18 nm from a side on M2, which the floor
allows. The spacing floor must fail on it with one marker on each layer.
The flow's KLayout deck judges none of the three gaps under M1.S.1, M2.S.1
or M3.S.1, since each marker touches an edge under 36 nm long.

Usage: spacing_floor_gaps.py OUT.gds
"""

import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30}


def main():
    out = sys.argv[1]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("gaps")
    for row, (name, number) in enumerate(LAYERS.items()):
        layer = layout.layer(number, 0)
        y = row * 1000
        # A long wire along x, and a wire whose 18 nm end faces its side
        cell.shapes(layer).insert(db.Box(0, y, 600, y + 18))
        cell.shapes(layer).insert(db.Box(200, y + 30, 218, y + 400))
    # On M2, a line end exactly 18 nm from a side: allowed by the floor
    layer = layout.layer(LAYERS["M2"], 0)
    cell.shapes(layer).insert(db.Box(2000, 1000, 2600, 1018))
    cell.shapes(layer).insert(db.Box(2200, 1036, 2218, 1400))
    layout.write(out)
    print(f"spacing_floor_gaps: wrote {out}")


if __name__ == "__main__":
    main()
