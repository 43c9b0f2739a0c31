# Threshold-voltage shares of a level's cells
# Usage: LEVEL=deser_engine DATABASE=build/flow/deser_engine/5_place.odb openroad -exit scripts/vt_share.tcl
# Counts the level's own cells. Well taps, fillers and decaps are left out,
# as signoff leaves them out of its cell count, and so are macros and engines.

set check vt_share
source [file join [file dirname [info script]] open_database.tcl]

# Count cells and area by flavour
set counts {SL 0 L 0 R 0}
set areas {SL 0.0 L 0.0 R 0.0}
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { continue }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [um2 [expr {[$master getWidth] * double([$master getHeight])}]]}]
}
if {[llength $unknown]} {
  cannot_run "[llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 4]"
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
  cannot_run "no standard cells in $database"
}
set total_area [expr {[dict get $areas SL] + [dict get $areas L] + [dict get $areas R]}]
puts [format "%s: %d cells, %.1f um2, %d taps, fillers and decaps left out" $check $total $total_area $skipped]

# Print each flavour's share of the cells and of their area
foreach {flavour label} {SL SLVT L LVT R RVT} {
  puts [format "%s: %-4s %7d cells %6.2f%%, area %6.2f%%" $check $label [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}] [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
verdict [expr {$share <= 32.0}] [format "%s SLVT share %.2f%% of cells (at most 32%%)" $level $share]

finish
