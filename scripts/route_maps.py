#!/usr/bin/python3
"""Maps of detailed-route violations, placed cell density and global-route
demand of one level, side by side, from the router's violation report, the
output of scripts/cell_density.tcl and the global route's guides."""

import argparse
import collections
import re
import sys

import numpy
from PIL import Image, ImageDraw


def fail(message):
    print(f"route_maps: FAIL {message}")
    sys.exit(1)


def read_density(name):
    die = None
    macros = []
    area = {}
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        fail(f"cannot read {name}: {error}")
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            die = (float(fields[1]), float(fields[2]), float(fields[4]))
        elif fields[0] == "macro":
            macros.append(tuple(float(value) for value in fields[2:6]))
        elif fields[0] == "bin":
            area[(int(fields[1]), int(fields[2]))] = float(fields[3])
        else:
            fail(f"unread line in {name}: {line}")
    if die is None or not area:
        fail(f"{name} has no die or no bins")
    return die, macros, area


def read_violations(name, shape, bin_um):
    counts = numpy.zeros(shape)
    layers = collections.Counter()
    kinds = collections.Counter()
    kind = None
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    try:
        handle = open(name)
    except OSError as error:
        fail(f"cannot read {name}: {error}")
    for line in handle:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif "bbox" in line:
            match = pattern.search(line)
            if not match:
                fail(f"unread line in {name}: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            column = min(int((x0 + x1) / 2 / bin_um), shape[1] - 1)
            row = min(int((y0 + y1) / 2 / bin_um), shape[0] - 1)
            counts[row, column] += 1
            layers[match.group(5)] += 1
            kinds[(kind, match.group(5))] += 1
    return counts, layers, kinds


def read_guides(name, shape, bin_um, dbu):
    demand = numpy.zeros(shape)
    try:
        handle = open(name)
    except OSError as error:
        fail(f"cannot read {name}: {error}")
    boxes = 0
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or fields[4] in ("M1",):
            continue
        x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
        column = min(int((x0 + x1) / 2 / bin_um), shape[1] - 1)
        row = min(int((y0 + y1) / 2 / bin_um), shape[0] - 1)
        demand[row, column] += max(x1 - x0, y1 - y0)
        boxes += 1
    if boxes == 0:
        fail(f"no guides in {name}")
    return demand


def panel(values, title, scale, macros, die, bin_um):
    peak = numpy.percentile(values[values > 0], 99) if numpy.any(values > 0) else 1.0
    normal = numpy.clip(values / max(peak, 1e-9), 0.0, 1.0)
    red = (255 * numpy.clip(2 * normal, 0, 1)).astype(numpy.uint8)
    green = (255 * numpy.clip(2 * normal - 1, 0, 1)).astype(numpy.uint8)
    blue = (80 * (1 - normal)).astype(numpy.uint8)
    picture = numpy.flipud(numpy.dstack([red, green, blue]))
    image = Image.fromarray(picture, "RGB").resize(
        (values.shape[1] * scale, values.shape[0] * scale), Image.NEAREST)
    draw = ImageDraw.Draw(image)
    height = image.height
    for x0, y0, x1, y1 in macros:
        draw.rectangle([x0 / bin_um * scale, height - y1 / bin_um * scale,
                        x1 / bin_um * scale, height - y0 / bin_um * scale], outline=(120, 200, 255))
    framed = Image.new("RGB", (image.width, image.height + 18), (0, 0, 0))
    framed.paste(image, (0, 18))
    ImageDraw.Draw(framed).text((4, 3), f"{title} (99th pct {peak:.3g})", fill=(255, 255, 255))
    return framed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--density", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--scale", type=int, default=6)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, macros, area = read_density(arguments.density)
    width, height, bin_um = die
    shape = (int(height / bin_um) + 1, int(width / bin_um) + 1)
    density = numpy.zeros(shape)
    for (column, row), value in area.items():
        if row < shape[0] and column < shape[1]:
            density[row, column] = value / (bin_um * bin_um)
    violations, layers, kinds = read_violations(arguments.drc, shape, bin_um)
    demand = read_guides(arguments.guides, shape, bin_um, arguments.dbu)

    print(f"route_maps: {int(violations.sum())} violations in {arguments.drc}")
    print("route_maps: by layer " + ", ".join(f"{layer} {count}" for layer, count in layers.most_common()))
    for (kind, layer), count in kinds.most_common(12):
        print(f"route_maps:   {count:6d} {kind} on {layer}")
    busy = density > 0
    for limit in (0.5, 0.6, 0.7, 0.8):
        inside = busy & (density >= limit)
        share = violations[inside].sum() / max(violations.sum(), 1)
        print(f"route_maps: bins at {limit:.0%} cell area or more: {int(inside.sum())} of {int(busy.sum())}, "
              f"holding {share:.1%} of the violations")
    pairs = busy & (violations >= 0)
    correlation = numpy.corrcoef(density[pairs], violations[pairs])[0, 1]
    guide_correlation = numpy.corrcoef(demand[pairs], violations[pairs])[0, 1]
    print(f"route_maps: correlation of violations per bin with cell area {correlation:.2f}, "
          f"with guide length {guide_correlation:.2f}")

    panels = [panel(violations, "route violations", arguments.scale, macros, die, bin_um),
              panel(density, "cell area share", arguments.scale, macros, die, bin_um),
              panel(demand, "guide length M2-M6", arguments.scale, macros, die, bin_um)]
    sheet = Image.new("RGB", (sum(p.width for p in panels) + 8 * (len(panels) - 1), panels[0].height), (40, 40, 40))
    left = 0
    for part in panels:
        sheet.paste(part, (left, 0))
        left += part.width + 8
    sheet = sheet.quantize(colors=64)
    sheet.save(arguments.out, optimize=True)
    print(f"route_maps: wrote {arguments.out}, {sheet.width} x {sheet.height}")


if __name__ == "__main__":
    main()
