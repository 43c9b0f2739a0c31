# Bad engine supply: each rail fed at one M6 strap instead of all of them
# The IR check must report a larger drop on this database than as placed.
# Usage: INPUT=.../5_place.odb OUTPUT=build/tests/one_strap_feed.odb openroad -exit tests/checks/one_strap_feed.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box yMin] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set kept [lindex [lsort -integer -index 0 $boxes] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  lassign $kept - layer x0 y0 x1 y1
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  puts "one_strap_feed: $name kept 1 of [llength $boxes] pin shapes, on $layer at y [expr {$y0 / 1000.0}] um"
}
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
