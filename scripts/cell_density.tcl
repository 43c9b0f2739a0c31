# Placed cell area per bin
# Usage: DATABASE=build/flow/deser_engine/7_groute.odb OUTPUT=density.txt [BIN=4] \
#          openroad -no_init -exit scripts/cell_density.tcl

foreach name {DATABASE OUTPUT} {
  if {![info exists ::env($name)]} {
    error "cell_density: FAIL $name is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  error "cell_density: FAIL cannot read $::env(DATABASE)"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_um [expr {[info exists ::env(BIN)] ? $::env(BIN) : 4.0}]
set bin [expr {$bin_um * $dbu}]

set output [open $::env(OUTPUT) w]
set die [$block getDieArea]
puts $output "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] bin $bin_um"

# Sum each standard cell's area into the bin of its centre
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $output [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} { continue }
  set key "[expr {int(([$box xMin] + [$box xMax]) / 2 / $bin)}] [expr {int(([$box yMin] + [$box yMax]) / 2 / $bin)}]"
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[info exists sum($key)]} {
    set sum($key) [expr {$sum($key) + $area}]
    incr pins($key) [llength [$inst getITerms]]
  } else {
    set sum($key) $area
    set pins($key) [llength [$inst getITerms]]
  }
  incr cells
}
foreach key [array names sum] {
  puts $output "bin $key $sum($key) $pins($key)"
}
close $output
if {$cells == 0} {
  error "cell_density: FAIL no placed cells in $::env(DATABASE)"
}
puts "cell_density: $cells cells in [array size sum] bins of $bin_um um, written to $::env(OUTPUT)"
