#!/usr/bin/env bash
# Hand-off views of both levels
#
# Usage: VIEWS_RUN=r35 scripts/views.sh
# Copies each level's views from build/flow into build/views/<level>/ and
# writes a README there that names each file and the run that made it.
# make views builds the views first. A view that is missing fails the run,
# after the others are copied.
set -uo pipefail
cd "$(dirname "$0")/.."

run=${VIEWS_RUN:-"an unnamed run"}
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
out=${OUT:-build/views}
missing=()

# Copy one view, or list it missing
copy() {
  local source=$1 target=$2
  [ -d "$target" ] && target=$target/$(basename "$source")
  if [ ! -r "$source" ]; then
    echo "views: FAIL missing $source"
    missing+=("$source")
    return 1
  fi
  cp "$source" "$target"
  echo "views: $target from $source"
}

# Start a level's README
readme_start() {
  local level=$1 title=$2
  cat > "$out/$level/README.rst" <<EOF
$title
$(printf '%*s' ${#title} '' | tr ' ' '=')

These views of \`\`$level\`\` were written by \`\`make views\`\`
(scripts/views.sh) from the final database of $run, with the
checkout at commit $commit. The databases were written at:

$(for database in "${@:3}"; do [ -r "$database" ] && echo "- \`\`$database\`\`, $(date -u -r "$database" '+%Y-%m-%d %H:%M UTC')"; done)

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
EOF
}

# Add one file to a level's README
readme_row() {
  local level=$1 file=$2 text=$3
  [ -r "$out/$level/$file" ] || return 0
  printf '   * - ``%s``\n     - %s\n' "$file" "$text" >> "$out/$level/README.rst"
}

engine=build/flow/deser_engine
top=build/flow/hessonite_deser
mkdir -p "$out/deser_engine" "$out/hessonite_deser"
rm -f "$out"/deser_engine/* "$out"/hessonite_deser/*

# Engine
copy $engine/deser_engine.lef "$out/deser_engine"
for role in slow typical fast; do
  copy $engine/deser_engine_$role.lib "$out/deser_engine"
  copy $engine/deser_engine_$role.early "$out/deser_engine"
done
copy $engine/9_final.gds "$out/deser_engine/deser_engine.gds"
copy $engine/9_final.v "$out/deser_engine/deser_engine.v"
copy $engine/9_final.spef "$out/deser_engine/deser_engine.spef"
for sdc in constraints/deser_engine.*.sdc; do
  copy "$sdc" "$out/deser_engine"
done

# Top
copy $top/hessonite_deser.lef "$out/hessonite_deser"
for role in slow typical fast; do
  copy $top/hessonite_deser_$role.lib "$out/hessonite_deser"
done
copy $top/9_final.gds "$out/hessonite_deser/hessonite_deser.gds"
copy $top/9_final.v "$out/hessonite_deser/hessonite_deser.v"
copy $top/9_final.spef "$out/hessonite_deser/hessonite_deser.spef"
copy $engine/9_final.spef "$out/hessonite_deser/deser_engine.spef"
for sdc in constraints/hessonite_deser.*.sdc; do
  copy "$sdc" "$out/hessonite_deser"
done

# Write the engine's README
readme_start deser_engine "deser_engine hand-off views" $engine/9_final.odb $engine/9_final.gds
readme_row deser_engine deser_engine.lef "Abstract (flow/deser_engine/abstract.tcl, \`\`write_abstract_lef -bloat_occupied_layers\`\`): outline, signal pins, VDD and VSS pins on the M6 straps, and every layer up to M6 blocked over the whole engine."
for role in slow typical fast; do
  corner=$(case $role in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac)
  readme_row deser_engine deser_engine_$role.lib "Timing model at $corner (\`\`write_timing_model\`\`, a session of its own, no port drivers). Each clock-to-output table is the latest arrival without derates."
  readme_row deser_engine deser_engine_$role.early "Each output's early, derated arrival and late, undereated arrival from the clock port at $corner, for hold at the engine's outputs."
done
readme_row deser_engine deser_engine.gds "Layout (\`\`9_final.gds\`\`). The SRAM cells are empty, because the kit's macro views are abstracts."
readme_row deser_engine deser_engine.v "Final netlist without supply pins (\`\`9_final.v\`\`)."
readme_row deser_engine deser_engine.spef "Parasitics extracted from the final database with the kit's one set of rules (\`\`9_final.spef\`\`)."
for sdc in "$out"/deser_engine/*.sdc; do
  [ -e "$sdc" ] || continue
  mode=$(basename "$sdc" .sdc)
  readme_row deser_engine "$(basename "$sdc")" "Constraints of mode \`\`${mode#*.}\`\`, as the flow reads them."
done

# Write the top's README
readme_start hessonite_deser "hessonite_deser hand-off views" $top/9_final.odb $top/9_final.gds
readme_row hessonite_deser hessonite_deser.lef "Abstract of the L (flow/hessonite_deser/abstract_lef.tcl): outline, signal pins, VDD and VSS pins with every shape of the power grid, and every used layer blocked over the L. The notch holds no pin, obstruction or supply shape, which the script checks as it writes the file. The kit's technology LEF has no OVERLAP layer, so the macro's size is the bounding box and the notch shows only as the absence of obstructions."
for role in slow typical fast; do
  corner=$(case $role in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac)
  readme_row hessonite_deser hessonite_deser_$role.lib "Timing model at $corner (flow/hessonite_deser/abstract.tcl, \`\`write_timing_model\`\` in a session of its own, no port drivers), timed with the engines' own models of $corner. Each clock-to-output table is the latest arrival without derates, so the outputs arrive earlier than the table says for hold."
done
readme_row hessonite_deser hessonite_deser.gds "Layout with the four engines merged as drawn in their own GDS (scripts/merge_gds.py). The SRAM cells are empty."
readme_row hessonite_deser hessonite_deser.v "Final netlist without supply pins, with \`\`deser_engine\`\` as a black box (its netlist is among the engine's views)."
readme_row hessonite_deser hessonite_deser.spef "Parasitics of the top's own nets. Each engine pin is a pin of the net at the top."
readme_row hessonite_deser deser_engine.spef "The engine's parasitics, the same for all four copies (read it once per copy with \`\`read_spef -path u_engineN\`\`). A net that crosses an engine boundary is split between the two files. OpenSTA times such a net with its driver's part alone unless the parts are joined, as scripts/flat_timing.py does."
for sdc in "$out"/hessonite_deser/*.sdc; do
  [ -e "$sdc" ] || continue
  mode=$(basename "$sdc" .sdc)
  readme_row hessonite_deser "$(basename "$sdc")" "Constraints of mode \`\`${mode#*.}\`\`, as the flow reads them."
done

# Note the constraints' one outside file
for level in deser_engine hessonite_deser; do
  cat >> "$out/$level/README.rst" <<EOF

The constraints source \`\`/opt/signoff/sdc.tcl\`\` of the sign-off
installation for \`\`at_mean_arrival\`\`, which counts each port budget from
the registers' mean clock arrival. Provide that file, or replace each
\`\`at_mean_arrival\`\` with its clock and a reference pin, before you read
them elsewhere.
EOF
done

if [ "${#missing[@]}" -gt 0 ]; then
  for level in deser_engine hessonite_deser; do
    printf '\nThis set is not complete. make views did not write:\n\n' >> "$out/$level/README.rst"
    printf -- '- ``%s``\n' "${missing[@]}" >> "$out/$level/README.rst"
  done
  echo "views: FAIL ${#missing[@]} views missing, the others are in $out"
  exit 1
fi
echo "views: PASS every view of both levels in $out, from $run"
