#!/usr/bin/env bash
# Four-state reset simulation of the top
#
# Usage: scripts/four_state.sh [--engine ENGINE_NETLIST [--top TOP_NETLIST]]
# With no option the whole RTL is simulated. A netlist takes the place of
# the RTL of its level, with the kit's cell models and the models in macros/.
# SOURCE_ROOT reads the RTL from another tree, and OUT moves the build folder.
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
source_root=${SOURCE_ROOT:-$root}
out=${OUT:-build/four_state}
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell

fail() {
  echo "four_state: FAIL cannot run: $*"
  exit 1
}

# Read the options
engine_netlist=""
top_netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --engine) engine_netlist=${2:-}; shift 2 ;;
    --top) top_netlist=${2:-}; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
if [ -n "$top_netlist" ] && [ -z "$engine_netlist" ]; then
  fail "a top netlist needs the engine's netlist too"
fi
for netlist in $engine_netlist $top_netlist; do
  [ -r "$netlist" ] || fail "no netlist $netlist"
done
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
mkdir -p "$out"

# Drop the filler and tap instances of a final netlist, which have no
# function and no model
mkdir -p "$out"
if [ -n "$engine_netlist" ]; then
  grep -v -E '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$' "$engine_netlist" > "$out/engine_logic.v" || fail "cannot read $engine_netlist"
  engine_netlist="$out/engine_logic.v"
fi
if [ -n "$top_netlist" ]; then
  grep -v -E '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$' "$top_netlist" > "$out/top_logic.v" || fail "cannot read $top_netlist"
  top_netlist="$out/top_logic.v"
fi

# List the sources: the design's RTL less what a netlist replaces
python3 - "$source_root" "$engine_netlist" "$top_netlist" > "$out/files.txt" <<'EOF' || fail "cannot list the sources"
import json, os, sys
source_root, engine_netlist, top_netlist = sys.argv[1:4]
design = json.load(open(os.path.join(source_root, "designs/hessonite_deser.json")))
files = []
for name in design["macros"]:
    if name != "deser_engine":
        files.append(os.path.join(source_root, "macros", name + ".sv"))
for name in design["files"]:
    if engine_netlist and name.startswith("rtl/engine/"):
        continue
    if top_netlist and not name.startswith("rtl/engine/"):
        continue
    files.append(os.path.join(source_root, name))
files += [path for path in (engine_netlist, top_netlist) if path]
for path in files:
    if not os.path.isfile(path):
        sys.exit("missing source " + path)
    print(path)
EOF
if [ -n "$top_netlist" ]; then
  echo "four_state: top netlist $top_netlist, engine netlist $engine_netlist"
elif [ -n "$engine_netlist" ]; then
  echo "four_state: top RTL from $source_root, engine netlist $engine_netlist"
else
  echo "four_state: RTL from $source_root"
fi

# Build the cell models for every threshold flavour. The kit ships the RVT
# models only, with their primitives repeated in each file, so each
# primitive is kept once and each module is copied under the LVT and SLVT
# names. Flops and latches get 10 ps from clock to output, so that in a
# netlist without delays no flop or clock gate behind the buffers of a
# clock tree sees its input change in the same step as its clock.
[ -d "$cells" ] || fail "no cell models in $cells"
cat "$cells"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v |
  awk '
    /^primitive / { name = $2; skip = (name in seen); seen[name] = 1 }
    /^[ \t]+altos_(dff|latch)[a-z_01]* \(/ && !/_err / { sub(/altos_[a-z_01]+/, "& #0.01") }
    !skip { print }
    /^endprimitive/ { skip = 0 }
  ' > "$out/asap7_cells_R.v" || fail "cannot read the cell models"
for flavour in L SL; do
  awk -v flavour="$flavour" '
    /^module / { inside = 1 }
    inside { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour); print }
    /^endmodule/ { inside = 0 }
  ' "$out/asap7_cells_R.v" > "$out/asap7_cells_$flavour.v"
done
grep -q "^module ICGx1_ASAP7_75t_R" "$out/asap7_cells_R.v" || fail "the cell models lack ICGx1_ASAP7_75t_R"

# Compile with Icarus, which reads the RTL as it is
echo "four_state: compiling $(wc -l < "$out/files.txt") files"
mapfile -t sources < "$out/files.txt"
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
    "$out"/asap7_cells_{R,L,SL}.v "${sources[@]}" scripts/four_state_tb.v > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects\|ifnone with an edge" "$out/compile.log" | tail -20
  fail "Icarus did not compile the design (see $out/compile.log)"
fi

# Simulate from the tree's root, where the workload case lies
echo "four_state: simulating"
(cd "$source_root" && timeout 3600 stdbuf -oL vvp -n "$root/$out/four_state.vvp") 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  fail "the simulation ended with status $status"
fi
if [ "$(grep -c '^FOUR_STATE PASS$' "$out/simulation.log")" -eq 1 ] && ! grep -q "FAIL" "$out/simulation.log"; then
  echo "four_state: PASS no control output unknown after any reset"
  exit 0
fi
echo "four_state: FAIL a control output is unknown after a reset, or the simulation did not finish"
exit 1
