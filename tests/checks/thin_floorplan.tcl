# Bad engine floorplan: every fifth standard cell removed
# The utilization check must miss 54% on this database.
# Usage: INPUT=.../2_floorplan.odb OUTPUT=build/tests/thin_floorplan.odb openroad -exit tests/checks/thin_floorplan.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set index 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  if {[incr index] % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "thin_floorplan: removed $removed of $index cells"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
