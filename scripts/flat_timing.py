#!/usr/bin/env python3
"""Boundary nets for flat timing

Usage: scripts/flat_timing.py TOP_SPEF ENGINE_SPEF OUTPUT_SPEF
"""

import sys


def read_spef(path, wanted):
    """Return the header, the name map and the D_NETs for which wanted(conns) holds."""
    header = []
    names = {}
    nets = []
    section = "header"
    net = None
    with open(path) as spef:
        for line in spef:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = "body"
                else:
                    header.append(line)
                    continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                    continue
                if not line.strip() or line.startswith("*NAME_MAP"):
                    continue
                section = "body"
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"name": fields[1], "cap": float(fields[2]), "part": None, "conn": [], "cap_lines": [], "res": []}
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                net["part"] = "conn"
            elif line.startswith("*CAP"):
                net["part"] = "cap_lines"
            elif line.startswith("*RES"):
                net["part"] = "res"
            elif line.startswith("*END"):
                if wanted(net["conn"], names):
                    nets.append(net)
                net = None
            elif line.strip():
                net[net["part"]].append(line.split())
    return header, names, nets


SCALE = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unit(header, key):
    """Return the header's unit for key (*C_UNIT or *R_UNIT) in farads or ohms."""
    for line in header:
        fields = line.split()
        if fields and fields[0] == key:
            return float(fields[1]) * SCALE[fields[2].upper()]
    sys.exit(f"flat_timing: no {key} in the SPEF header")


def resolve(token, names):
    """Replace the mapped name in a node or pin token by its full name."""
    base, colon, suffix = token.partition(":")
    return names.get(base, base) + colon + suffix


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    top_path, engine_path, output_path = sys.argv[1:4]

    # Read the top's nets that reach an engine pin
    def reaches_engine(conns, names):
        return any(fields[0] == "*I" and "*D" in fields and fields[fields.index("*D") + 1] == "deser_engine" for fields in conns)

    top_header, top_names, top_nets = read_spef(top_path, reaches_engine)

    # Read the engine's nets on a port
    def on_port(conns, names):
        return any(fields[0] == "*P" for fields in conns)

    engine_header, engine_names, engine_nets = read_spef(engine_path, on_port)
    # Scale the engine's values to the top's units
    cap_scale = unit(engine_header, "*C_UNIT") / unit(top_header, "*C_UNIT")
    res_scale = unit(engine_header, "*R_UNIT") / unit(top_header, "*R_UNIT")
    by_port = {}
    for net in engine_nets:
        for fields in net["conn"]:
            if fields[0] == "*P":
                by_port[fields[1]] = net
    print(f"flat_timing: {len(top_nets)} top nets reach an engine pin, {len(by_port)} engine ports have a net")

    # Name an engine node, pin or port as seen from the top
    def engine_token(token, copy):
        if token.startswith("*") or ":" in token:
            return f"{copy}/{resolve(token, engine_names)}"
        return f"{copy}:{token}"

    # Join each top net with the engine's part behind every engine pin on it.
    # sta keeps each level's part of such a net apart and times the net with
    # the driver's part alone, which leaves the far side's loads unannotated.
    joined = 0
    missing = 0
    with open(output_path, "w") as output:
        output.writelines(top_header)
        output.write("\n")
        for net in top_nets:
            conns = [[fields[0], resolve(fields[1], top_names)] + fields[2:] for fields in net["conn"]]
            caps = [[resolve(token, top_names) for token in fields[1:-1]] + [fields[-1]] for fields in net["cap_lines"]]
            resistors = [[resolve(fields[1], top_names), resolve(fields[2], top_names), fields[3]] for fields in net["res"]]
            total = net["cap"]
            for fields in net["conn"]:
                if fields[0] != "*I" or "*D" not in fields or fields[fields.index("*D") + 1] != "deser_engine":
                    continue
                copy, _, port = resolve(fields[1], top_names).partition(":")
                part = by_port.get(port)
                if part is None:
                    missing += 1
                    continue
                total += part["cap"] * cap_scale
                for inner in part["conn"]:
                    if inner[0] == "*I":
                        conns.append(["*I", engine_token(inner[1], copy)] + inner[2:])
                for inner in part["cap_lines"]:
                    caps.append([engine_token(token, copy) for token in inner[1:-1]] + [f"{float(inner[-1]) * cap_scale:.6g}"])
                for inner in part["res"]:
                    resistors.append([engine_token(inner[1], copy), engine_token(inner[2], copy), f"{float(inner[3]) * res_scale:.6g}"])
                joined += 1

            # Write the joined net with every node numbered afresh
            output.write(f"*D_NET {resolve(net['name'], top_names)} {total:.6g}\n*CONN\n")
            for fields in conns:
                output.write(" ".join(fields) + "\n")
            output.write("*CAP\n")
            for number, fields in enumerate(caps, 1):
                output.write(f"{number} {' '.join(fields)}\n")
            output.write("*RES\n")
            for number, fields in enumerate(resistors, 1):
                output.write(f"{number} {' '.join(fields)}\n")
            output.write("*END\n\n")
    print(f"flat_timing: joined {joined} engine pins into {len(top_nets)} nets in {output_path}, {missing} engine pins without a net inside")


if __name__ == "__main__":
    main()
