#!/usr/bin/env python3
"""Clock gate models and a check that every cell has a model."""

import argparse
import re
import sys

# Yosys leaves the clock gates out when it reads Liberty, so they are
# written here from the cell's statetable: the latch is open while CLK is
# low and GCLK is CLK and the latched ENA or SE.
CLOCK_GATE = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
"""

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "always",
            "begin", "end", "if", "else", "logic", "supply0", "supply1", "tri", "initial"}


def modules_defined(path):
    return set(re.findall(r"^\s*module\s+(\\?\S+?)\s*[(#;]", open(path).read(), re.M))


def modules_used(path):
    used = set()
    for line in open(path):
        match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) not in KEYWORDS:
            used.add(match.group(1))
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    used = set()
    defined = set()
    for path in arguments.netlists:
        used |= modules_used(path)
        defined |= modules_defined(path)
    for path in arguments.models:
        defined |= modules_defined(path)

    gates = sorted(name for name in used if name.startswith("ICG") and name not in defined)
    with open(arguments.out, "w") as output:
        output.write("// Clock gate models, written by scripts/scan_shift/make_models.py\n\n")
        output.write("\n".join(CLOCK_GATE.format(name=name) for name in gates))
    defined |= set(gates)
    print(f"scan_shift: {len(used)} cell and module types in the netlists, {len(gates)} clock gate models written")

    missing = sorted(used - defined)
    if missing:
        print(f"scan_shift: FAIL no model for {len(missing)} types: {' '.join(missing[:10])}")
        sys.exit(1)


if __name__ == "__main__":
    main()
