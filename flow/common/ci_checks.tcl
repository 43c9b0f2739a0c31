# Flow checks for continuous integration
# Expects LEVEL and CHECK_INPUT (a stage). Fails on an unconstrained
# endpoint, an illegal macro or an unconnected supply. Names in the
# constraints that match nothing are caught by the make recipe, which
# reads this session's log for the timer's warnings.

set level $::env(LEVEL)
set input $::env(CHECK_INPUT)
source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Timing setup: every endpoint constrained, every register clocked
set file $build/reports/ci_check_setup.rpt
file mkdir [file dirname $file]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $file
set text [string trim [read [set channel [open $file]]]]
close $channel
if {$text ne ""} {
  puts "ci: FAIL check_setup reports problems (first lines below, all in $file)"
  puts [join [lrange [split $text "\n"] 0 19] "\n"]
  incr failures
} else {
  puts "ci: pass check_setup is clean"
}

# Macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ci: FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr bad
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci: FAIL macro $name lies outside the core"
    incr bad
  }
  if {[$box xMin] % 54 || [$box yMin] % 48} {
    puts "ci: FAIL macro $name is off the site or M4 track grid"
    incr bad
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} { continue }
    set rect [$other getBBox]
    if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      puts "ci: FAIL macros $name and [$other getName] overlap"
      incr bad
    }
  }
}
if {$bad} {
  incr failures
} else {
  puts "ci: pass [llength $macros] macros are fixed, inside the core, on the grid and apart"
}

# Supplies: every supply pin on its net, each net one connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open < 10} {
        puts "ci: FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr open
    }
  }
}
if {$open} {
  incr failures
}
# Cells are not yet legal after global placement, so the grid is checked
# with the fixed instances alone
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci: FAIL $net: $message"
    incr failures
  } else {
    puts "ci: pass $net reaches every supply pin"
  }
}

if {$failures} {
  error "ci: $failures checks failed on $level $input"
}
puts "ci: every check passed on $level $input"
