# Power grid helpers

# Remove the M4-M5 supply vias within reach um of an SRAM's pin edge. The
# drawn rails stop 40 nm short of the edge pins in line with them (see
# scripts/macro_pin_shapes.py), and a via's M4 cover there would bring the
# rail back to 24 nm from the pin.
proc drop_vias_at_pin_edges {masters reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set dropped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} { continue }
    set box [$inst getBBox]

    # Find the pin edge from the signal pins' centre
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set pin [$iterm getBBox]
      incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr count
    }
    if {$count == 0} {
      error "pdn: [$inst getName] has no signal pin"
    }
    if {$sum / $count < ([$box xMin] + [$box xMax]) / 2} {
      set band [list [$box xMin] [expr {[$box xMin] + $reach}]]
    } else {
      set band [list [expr {[$box xMax] - $reach}] [$box xMax]]
    }

    foreach net_name {VDD VSS} {
      foreach wire [[$block findNet $net_name] getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia]} { continue }
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          if {[[$via getBottomLayer] getName] ne "M4"} { continue }
          if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} { continue }
          if {[$shape xMax] <= [lindex $band 0] || [$shape xMin] >= [lindex $band 1]} { continue }
          odb::dbSBox_destroy $shape
          incr dropped
        }
      }
    }
  }
  puts "pdn: removed $dropped M4-M5 supply vias at the SRAMs' pin edges"
  return $dropped
}
