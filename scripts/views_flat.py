#!/usr/bin/env python3
"""Inputs for timing one engine copy flat inside the top

Usage: scripts/views_flat.py ENGINE_NETLIST TOP_NETLIST BOUNDARY_SPEF OUTPUT_DIRECTORY

Writes the engine's netlist as module deser_engine_flat, and for each copy
u_engineN the top's netlist with that copy alone of type deser_engine_flat
and the boundary nets of scripts/flat_timing.py with the other copies'
inner parts taken out. The other copies then link to the engine's model.
"""

import os
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    engine_netlist, top_netlist, boundary, output = sys.argv[1:5]
    os.makedirs(output, exist_ok=True)

    # Rename the engine's module
    with open(engine_netlist) as source:
        text = source.read()
    text, count = re.subn(r"^module deser_engine\b", "module deser_engine_flat", text, flags=re.M)
    if count != 1:
        sys.exit(f"views_flat: {engine_netlist} holds {count} modules deser_engine, not one")
    with open(os.path.join(output, "deser_engine_flat.v"), "w") as target:
        target.write(text)

    # Find the copies in the top's netlist
    with open(top_netlist) as source:
        top = source.read()
    copies = re.findall(r"^\s*deser_engine\s+(u_engine\d+)\s*\(", top, flags=re.M)
    if sorted(copies) != ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]:
        sys.exit(f"views_flat: {top_netlist} has copies {copies}, not u_engine0 to u_engine3")

    # Read the boundary nets once, a list of lines per net
    header = []
    nets = []
    with open(boundary) as source:
        net = None
        for line in source:
            if line.startswith("*D_NET"):
                net = [line]
            elif net is not None:
                net.append(line)
                if line.startswith("*END"):
                    nets.append(net)
                    net = None
            else:
                header.append(line)
    if not nets:
        sys.exit(f"views_flat: no nets in {boundary}")

    for copy in copies:
        # Give this copy alone the engine's netlist
        text, count = re.subn(rf"^(\s*)deser_engine(\s+{copy}\s*\()", r"\1deser_engine_flat\2", top, flags=re.M)
        if count != 1:
            sys.exit(f"views_flat: {copy} found {count} times in {top_netlist}")
        with open(os.path.join(output, f"hessonite_deser_{copy}.v"), "w") as target:
            target.write(text)

        # Keep the inner parts of this copy alone. An inner node is named
        # u_engineN/..., while u_engineN:port is the copy's pin at the top.
        others = [other for other in copies if other != copy]
        inner = re.compile(r"^(?:%s)/" % "|".join(others))
        dropped = 0
        with open(os.path.join(output, f"boundary_{copy}.spef"), "w") as target:
            target.writelines(header)
            for net in nets:
                section = None
                number = 0
                for line in net:
                    fields = line.split()
                    if line.startswith(("*D_NET", "*END")) or not fields:
                        target.write(line)
                        continue
                    if fields[0] in ("*CONN", "*CAP", "*RES"):
                        section = fields[0]
                        number = 0
                        target.write(line)
                        continue
                    nodes = fields[1:2] if section == "*CONN" else fields[1:-1]
                    if any(inner.match(node) for node in nodes):
                        dropped += 1
                        continue
                    if section == "*CONN":
                        target.write(line)
                    else:
                        number += 1
                        target.write(f"{number} {' '.join(fields[1:])}\n")
        print(f"views_flat: {copy} flat, {dropped} lines of the other copies' inner parts left out of its boundary nets")


if __name__ == "__main__":
    main()
