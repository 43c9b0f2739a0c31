# Bad floorplan: a parse-state macro turned to face the engine's east edge
# The floorplan check must fail on this database with an orientation miss.

read_db build/flow/deser_engine/5_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    set moved [$inst getBBox]
    set origin [$inst getLocation]
    $inst setLocation [expr {[lindex $origin 0] + $x - [$moved xMin]}] [expr {[lindex $origin 1] + $y - [$moved yMin]}]
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to MY, its pins now on the core's east edge"
    break
  }
}
file mkdir build/flow/tests
write_db build/flow/tests/turned_macro.odb
