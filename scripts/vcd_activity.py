#!/usr/bin/env python3
"""Switching activity of each level from a VCD window of the workload run."""

import argparse
import re
import sys


def escape(name):
    """Give a net name as the flat database writes it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="scope of the top instance, such as workload_dump.bench.dut")
    parser.add_argument("--engine", required=True, help="instance of the engine that stands for all four")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--engine-out", required=True)
    args = parser.parse_args()

    # Read the header: each code's width and every name that it carries
    codes = {}
    scope = []
    with open(args.vcd) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                name = re.sub(r"\((\d+)\)$", r"[\1]", words[2])
                scope.append(name)
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                kind, width, code, name = words[1], int(words[2]), words[3], words[4]
                if kind in ("parameter", "real", "event"):
                    continue
                lsb = 0
                if len(words) > 6 and words[5].startswith("["):
                    match = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                    if match:
                        lsb = int(match.group(2)) if match.group(2) is not None else int(match.group(1))
                codes.setdefault(code, [width, []])[1].append((".".join(scope), name, lsb))
            elif words[0] == "$enddefinitions":
                break

        # Count each bit's toggles and the time it is high
        toggles = {code: [0] * entry[0] for code, entry in codes.items()}
        high = {code: [0] * entry[0] for code, entry in codes.items()}
        value = {}
        since = {}
        start = None
        now = 0
        for line in vcd:
            if not line or line[0] in "$\n":
                continue
            if line[0] == "#":
                now = int(line[1:])
                if start is None:
                    start = now
                continue
            if line[0] in "bB":
                bits, code = line[1:].split()
            elif line[0] in "rR":
                continue
            else:
                bits, code = line[0], line[1:].strip()
            if code not in codes:
                continue
            new = int(bits.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), 2)
            if code in value:
                old = value[code]
                changed = old ^ new
                bit = 0
                while changed:
                    if changed & 1:
                        toggles[code][bit] += 1
                    changed >>= 1
                    bit += 1
                elapsed = now - since[code]
                bit = 0
                while old:
                    if old & 1:
                        high[code][bit] += elapsed
                    old >>= 1
                    bit += 1
            value[code] = new
            since[code] = now
    if start is None or now <= start:
        sys.exit("vcd_activity: no value changes in " + args.vcd)

    # Close the window
    for code, old in value.items():
        elapsed = now - since[code]
        bit = 0
        while old:
            if old & 1:
                high[code][bit] += elapsed
            old >>= 1
            bit += 1
    window = now - start
    cycles = window / (args.period_ns * 1000.0)
    print(f"vcd_activity: window {window / 1000.0:.1f} ns, {cycles:.0f} cycles of {args.period_ns} ns")

    # Write each level's nets with their toggles per cycle and duty
    engine_scope = args.scope + "." + args.engine
    outputs = {"top": {}, "engine": {}}
    for code, (width, names) in codes.items():
        for scope_name, name, lsb in names:
            if scope_name == engine_scope or scope_name.startswith(engine_scope + "."):
                level = "engine"
                prefix = scope_name[len(engine_scope) + 1:]
            elif scope_name == args.scope or (scope_name.startswith(args.scope + ".") and
                                              not re.match(re.escape(args.scope) + r"\.u_engine\d", scope_name)):
                level = "top"
                prefix = scope_name[len(args.scope) + 1:]
            else:
                continue
            base = (prefix + "." if prefix else "") + name
            # An element of an unpacked array is also named as synthesis
            # flattens it, element i holding bits i * width and up
            element = re.match(r"(.*)\[(\d+)\]$", base)
            for bit in range(width):
                figures = (toggles[code][bit] / cycles, high[code][bit] / window)
                net = base if width == 1 else f"{base}[{bit + lsb}]"
                outputs[level][escape(net)] = figures
                if element:
                    flat = f"{element.group(1)}[{int(element.group(2)) * width + bit + lsb}]"
                    outputs[level].setdefault(escape(flat), figures)
    for level, path in (("top", args.top_out), ("engine", args.engine_out)):
        with open(path, "w") as out:
            out.write(f"# Generated by scripts/vcd_activity.py from {args.vcd}: toggles per cycle, duty, net\n")
            for net, (activity, duty) in sorted(outputs[level].items()):
                out.write(f"{activity:.5f} {duty:.4f} {net}\n")
        print(f"vcd_activity: {len(outputs[level])} {level} nets in {path}")


if __name__ == "__main__":
    main()
