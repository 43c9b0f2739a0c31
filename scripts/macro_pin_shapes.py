#!/usr/bin/env python3
"""SRAM pin shapes from the macro LEFs"""

import argparse
import os
import sys

import klayout.db as db


def log(message):
    print(f"macro_pin_shapes: {message}", flush=True)


def stop(message):
    log(f"FAIL {message}")
    sys.exit(1)


def read_lef(path):
    """Each macro's size and pin rectangles, as {macro: (size, {pin: [(layer, rect)]})}."""
    macros = {}
    macro = pin = layer = None
    block = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"

            # Library level
            if block == "PROPERTYDEFINITIONS":
                if words == ["END", "PROPERTYDEFINITIONS"]:
                    block = None
                continue
            if macro is None:
                if words[0] == "MACRO":
                    macro = words[1]
                    if macro in macros:
                        stop(f"{where}: {macro} is defined twice")
                    macros[macro] = (None, {}, set())
                elif words == ["PROPERTYDEFINITIONS"]:
                    block = "PROPERTYDEFINITIONS"
                continue

            size, pins, supplies = macros[macro]

            # Obstructions are not drawn
            if block == "OBS":
                if words == ["END"]:
                    block = None
                continue

            # Port geometry, where every line must be read
            if block == "PORT":
                if words == ["END"]:
                    block = None
                elif words[0] == "LAYER" and words[2:] == [";"]:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    try:
                        rect = tuple(float(word) for word in words[1:5])
                    except ValueError:
                        stop(f"{where}: unread rectangle: {line.strip()}")
                    pins[pin].append((layer, rect))
                else:
                    stop(f"{where}: unread port geometry in {macro} pin {pin}: {line.strip()}")
                continue

            # Pin level
            if pin is not None:
                if words == ["PORT"]:
                    block, layer = "PORT", None
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    supplies.add(pin)
                elif words == ["END", pin]:
                    pin = None
                continue

            # Macro level
            if words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    stop(f"{where}: {macro} has pin {pin} twice")
                pins[pin] = []
            elif words == ["OBS"]:
                block = "OBS"
            elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                macros[macro] = ((float(words[1]), float(words[3])), pins, supplies)
            elif words[0] in ("ORIGIN", "FOREIGN"):
                offset = words[1:-1] if words[0] == "ORIGIN" else words[2:-1]
                if words[-1] != ";" or not at_origin(offset):
                    stop(f"{where}: {macro} has an offset that is not drawn: {line.strip()}")
            elif words == ["END", macro]:
                macro = None
    if macro is not None or pin is not None or block is not None:
        stop(f"{path}: ends inside {macro or block}")
    return macros


def trim_supplies(pins, supplies, space):
    """Pull each supply rectangle's end back to space from a signal pin that faces it on its layer.

    The stock SRAM LEFs end their M4 supply rails 24 nm from the edge pins
    in line with them, under the 40 nm tip-to-tip rule of M4, so the drawn
    rails stop short where a pin faces them.
    """
    trimmed = 0
    signals = [(layer, rect) for pin, shapes in pins.items() if pin not in supplies for layer, rect in shapes]
    for pin in supplies:
        shapes = []
        for layer, (x0, y0, x1, y1) in pins[pin]:
            for signal_layer, (sx0, sy0, sx1, sy1) in signals:
                if signal_layer != layer or min(y1, sy1) <= max(y0, sy0):
                    continue
                if 0 <= sx0 - x1 < space:
                    x1 = round(sx0 - space, 6)
                    trimmed += 1
                elif 0 <= x0 - sx1 < space:
                    x0 = round(sx1 + space, 6)
                    trimmed += 1
            if x1 <= x0:
                stop(f"supply pin {pin} vanishes when held {space} um from the signal pins")
            shapes.append((layer, (x0, y0, x1, y1)))
        pins[pin] = shapes
    return trimmed


def at_origin(numbers):
    try:
        return all(float(number) == 0.0 for number in numbers) and len(numbers) in (0, 2)
    except ValueError:
        return False


def layer_map(tech_file):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    return tech.dbu, config.layer_map.dup()


def target(mapping, name):
    info = db.LayerInfo(name)
    if not mapping.is_mapped(info):
        return None
    mapped = mapping.mapping(mapping.logical(info))
    return db.LayerInfo(mapped.layer, mapped.datatype)


def to_grid(value, dbu, where):
    units = round(value / dbu)
    if abs(units * dbu - value) > dbu * 1e-3:
        stop(f"{where}: {value} um is off the {dbu} um grid")
    return units


def main():
    parser = argparse.ArgumentParser(description="Draw each macro of the LEFs as a GDS cell of its pin rectangles and labels")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its unit and LEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    missing = [path for path in [arguments.tech, *arguments.lef] if not os.path.isfile(path)]
    if missing:
        stop(f"missing input {', '.join(missing)}")

    dbu, mapping = layer_map(arguments.tech)
    tip_space = 0.040
    layout = db.Layout()
    layout.dbu = dbu

    # Read every macro first
    macros = {}
    for path in arguments.lef:
        for name, entry in read_lef(path).items():
            if name in macros:
                stop(f"{name} is in {path} and an earlier LEF")
            macros[name] = (path, *entry)
    if not macros:
        stop(f"no macro in {', '.join(arguments.lef)}")

    # Draw each pin rectangle on its metal, with the pin's name on the label layer
    for name, (path, size, pins, supplies) in sorted(macros.items()):
        if size is None:
            stop(f"{path}: {name} has no SIZE")
        trimmed = trim_supplies(pins, supplies, tip_space)
        log(f"{name}: {trimmed} supply rail ends held {tip_space} um from the signal pins")
        outline = db.Box(0, 0, to_grid(size[0], dbu, name), to_grid(size[1], dbu, name))
        cell = layout.create_cell(name)
        counts = {}
        for pin, shapes in pins.items():
            if not shapes:
                stop(f"{path}: {name} pin {pin} has no rectangle")
            for layer, rect in shapes:
                metal = target(mapping, layer)
                if metal is None:
                    stop(f"{path}: {name} pin {pin} is on {layer}, which the layer map of {arguments.tech} lacks")
                box = db.Box(*(to_grid(value, dbu, f"{name} pin {pin}") for value in rect))
                if box.empty() or not outline.contains(box.p1) or not outline.contains(box.p2):
                    stop(f"{path}: {name} pin {pin} rectangle {rect} lies outside the macro's {size[0]} by {size[1]} um")
                cell.shapes(layout.layer(metal)).insert(box)
                label = target(mapping, f"{layer}.LABEL")
                if label is not None:
                    cell.shapes(layout.layer(label)).insert(db.Text(pin, db.Trans(box.center().x, box.center().y)))
                key = f"{layer} {metal.layer}/{metal.datatype}" + (f" with labels on {label.layer}/{label.datatype}" if label else " without labels")
                counts[key] = counts.get(key, 0) + 1
        drawn = ", ".join(f"{count} on {key}" for key, count in sorted(counts.items()))
        log(f"{name}: {len(pins)} pins, {drawn}")

    layout.write(arguments.out)
    log(f"wrote {arguments.out}: {len(macros)} cells")


if __name__ == "__main__":
    main()
