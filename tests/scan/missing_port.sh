#!/usr/bin/env bash
# Bad stitch input: the engine's placement without scan_out[7]
# The stitch stage must stop on the missing port. It runs in a scratch tree
# whose build folder holds the altered database, with the project's flow and
# constraints linked in.
set -euo pipefail
cd "$(dirname "$0")/../.."

scratch=build/tests/missing_port
rm -rf "$scratch"
mkdir -p "$scratch/build/flow/deser_engine"
for folder in flow constraints signoff; do
  ln -s "$PWD/$folder" "$scratch/$folder"
done

# Remove the port from a copy of the placed engine
cat > "$scratch/remove_port.tcl" <<TCL
read_db build/flow/deser_engine/5_place.odb
set bterm [[ord::get_db_block] findBTerm "scan_out\\[7\\]"]
odb::dbBTerm_destroy \$bterm
write_db $scratch/build/flow/deser_engine/5_place.odb
puts "missing_port: removed scan_out\\[7\\]"
TCL
openroad -no_init -exit -threads 1 "$scratch/remove_port.tcl"

# The stage must fail and name the port
cd "$scratch"
if LEVEL=deser_engine openroad -no_init -exit -threads 2 flow/common/stitch.tcl > stitch.log 2>&1; then
  echo "missing_port: FAIL the stitch stage accepted a database without scan_out[7]"
  exit 1
fi
if ! grep -q "port scan_out\[7\] is missing" stitch.log; then
  tail -5 stitch.log
  echo "missing_port: FAIL the stitch stage stopped for another reason"
  exit 1
fi
grep "port scan_out\[7\] is missing" stitch.log | head -1
echo "missing_port: pass, the stitch stage refused the database"
