#!/usr/bin/env python3
"""Scan shift bench writer."""

import argparse
import json
import re
import sys

PERIOD_NS = 10
ALTERNATING = 64
PAIRS = 64


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


def read_ports(netlist, top):
    """Return the top module's ports as (direction, width, name)."""
    text = open(netlist).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    names = [name.strip() for name in match.group(1).split(",") if name.strip()]
    widths = {}
    directions = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", match.group(2), re.M):
        directions[name] = direction
        widths[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    ports = []
    for name in names:
        if name not in directions:
            fail(f"port {name} of {top} has no direction")
        ports.append((directions[name], widths[name], name))
    return ports


def chain_delay(chain):
    """Shift cycles from scan_in to scan_out. A chain that starts with
    falling-edge flops loses one cycle, since its head takes the bit at the
    falling edge of the cycle in which it was driven."""
    flops = chain.get("flops")
    if flops is not None:
        falling = [master.startswith("SDFL") for _, master in flops]
        if len(flops) != chain["length"]:
            fail(f"chain {chain['chain']} lists {len(flops)} flops for a length of {chain['length']}")
        count = sum(falling)
        if count != chain["falling"] or any(falling[count:]):
            fail(f"chain {chain['chain']} has falling-edge flops away from its head")
    return chain["length"] - (1 if chain["falling"] else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    record = json.load(open(arguments.chains))
    if record["level"] != arguments.top:
        fail(f"{arguments.chains} describes {record['level']}, not {arguments.top}")
    chains = sorted(record["chains"], key=lambda chain: chain["chain"])
    if not chains:
        fail(f"{arguments.chains} describes no chain")
    ports = read_ports(arguments.netlist, arguments.top)
    widths = {name: width for _, width, name in ports}
    for name in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in widths:
            fail(f"{arguments.top} has no port {name}")
    clocks = sorted({chain["domain"] for chain in chains})
    for clock in clocks:
        if clock not in widths:
            fail(f"{arguments.top} has no clock port {clock}")
    numbers = [chain["chain"] for chain in chains]
    if widths["scan_in"] != widths["scan_out"] or numbers != list(range(widths["scan_out"])):
        fail(f"chains {numbers[0]} to {numbers[-1]} ({len(numbers)}) do not match the {widths['scan_out']} scan ports")

    delays = [chain_delay(chain) for chain in chains]
    longest = max(delays)
    cycles = ALTERNATING + PAIRS + 2 * longest + 16

    # Tie every other input inactive: resets high, the rest low
    connections = []
    held = []
    for direction, width, name in ports:
        if name in ("scan_in", "scan_out") or name in clocks:
            connections.append(f".{name}({name})")
        elif name in ("scan_en", "test_mode") or re.search(r"rst_n$", name):
            held.append((width, name))
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = []
    emit = lines.append
    emit("// Scan shift bench, written by scripts/scan_shift/make_bench.py")
    emit("")
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_bench;")
    emit("")
    emit(f"  localparam int CHAINS = {len(chains)};")
    emit(f"  localparam int CYCLES = {cycles};")
    emit(f"  localparam int PORT [CHAINS] = {table(chain['chain'] for chain in chains)};")
    emit(f"  localparam int DELAY [CHAINS] = {table(delays)};")
    emit(f"  localparam bit PARITY [CHAINS] = {table(chain['parity'] for chain in chains)};")
    emit(f"  localparam int FLOPS = {sum(chain['length'] for chain in chains)};")
    emit("")
    for clock in clocks:
        emit(f"  logic {clock} = 1'b0;")
    # Held inputs are set at the start, so that the build cannot fold them away
    for width, name in held:
        emit(f"  logic {'' if width == 1 else f'[{width - 1}:0] '}{name};")
    emit(f"  logic [{widths['scan_in'] - 1}:0] scan_in = '0;")
    emit(f"  wire [{widths['scan_out'] - 1}:0] scan_out;")
    emit("  bit history [CHAINS][CYCLES];")
    emit("  int unsigned state [CHAINS];")
    emit("  int mismatches [CHAINS];")
    emit("  int total;")
    emit("  int checked;")
    emit("  bit expected;")
    emit("  bit value;")
    emit("")
    emit(f"  {arguments.top} dut (")
    emit("    " + ",\n    ".join(connections))
    emit("  );")
    emit("")
    emit("  // shift clocks, in phase")
    emit("  always begin")
    emit(f"    #{PERIOD_NS / 2};")
    emit("    " + " ".join(f"{clock} = ~{clock};" for clock in clocks))
    emit("  end")
    emit("")
    emit("  initial begin")
    emit("    for (int chain = 0; chain < CHAINS; chain++) begin")
    emit(f"      state[chain] = 32'h9e3779b9 * (chain + {arguments.seed}) + 1;")
    emit("      mismatches[chain] = 0;")
    emit("    end")
    emit("    total = 0;")
    emit("    checked = 0;")
    for width, name in held:
        emit(f"    {name} = '1;")
    emit(f"    $display(\"scan_shift: {arguments.top}, %0d chains, %0d flops, %0d cycles at {PERIOD_NS} ns\", CHAINS, FLOPS, CYCLES);")
    emit("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    emit("      @(posedge clk);")
    emit("      #2;")
    emit("")
    emit("      // drive the next bit of each chain: alternating, pairs, then random")
    emit("      for (int chain = 0; chain < CHAINS; chain++) begin")
    emit(f"        if (cycle < {ALTERNATING}) begin")
    emit("          value = 1'((cycle + chain) & 1);")
    emit(f"        end else if (cycle < {ALTERNATING + PAIRS}) begin")
    emit("          value = 1'(((cycle >> 1) + chain) & 1);")
    emit("        end else begin")
    emit("          state[chain] ^= state[chain] << 13;")
    emit("          state[chain] ^= state[chain] >> 17;")
    emit("          state[chain] ^= state[chain] << 5;")
    emit("          value = state[chain][31];")
    emit("        end")
    emit("        history[chain][cycle] = value;")
    emit("        scan_in[PORT[chain]] = value;")
    emit("      end")
    emit("")
    emit("      // compare each scan_out with the bit pushed its chain's length ago")
    emit("      #6;")
    emit("      for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("        if (cycle >= DELAY[chain]) begin")
    emit("          expected = history[chain][cycle - DELAY[chain]] ^ PARITY[chain];")
    emit("          checked++;")
    emit("          if (scan_out[PORT[chain]] !== expected) begin")
    emit("            mismatches[chain]++;")
    emit("            total++;")
    emit("            if (total <= 10) begin")
    emit("              $display(\"scan_shift: mismatch on chain %0d at cycle %0d: scan_out %b, expected %b\",")
    emit("                       PORT[chain], cycle, scan_out[PORT[chain]], expected);")
    emit("            end")
    emit("          end")
    emit("        end")
    emit("      end")
    emit("      if (cycle % 256 == 255) begin")
    emit("        $display(\"scan_shift: cycle %0d of %0d, %0d bits checked, %0d mismatches\", cycle + 1, CYCLES, checked, total);")
    emit("      end")
    emit("    end")
    emit("")
    emit("    // report each failing chain")
    emit("    for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("      if (mismatches[chain] != 0) begin")
    emit("        $display(\"scan_shift: chain %0d (%0d flops) has %0d mismatches\", PORT[chain], DELAY[chain], mismatches[chain]);")
    emit("      end")
    emit("    end")
    emit("    if (total == 0 && checked > 0) begin")
    emit(f"      $display(\"SCAN SHIFT PASS: {arguments.top}, %0d chains, %0d flops, %0d bits checked\", CHAINS, FLOPS, checked);")
    emit("    end else begin")
    emit(f"      $display(\"SCAN SHIFT FAIL: {arguments.top}, %0d mismatches in %0d bits checked\", total, checked);")
    emit("    end")
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")

    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"scan_shift: bench for {len(chains)} chains, longest {longest} cycles, {cycles} cycles in all")


if __name__ == "__main__":
    main()
