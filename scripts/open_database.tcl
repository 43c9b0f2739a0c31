# Database opener for the target scripts
# LEVEL names the level and DATABASE its database. A script sets its own
# name in check before it sources this file.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set failures 0

# Stop a script that cannot measure its target
proc cannot_run {text} {
  global check
  puts "$check: FAIL cannot run: $text"
  exit 1
}

# Print one target's verdict
proc verdict {ok text} {
  global check failures
  if {$ok} {
    puts "$check: PASS $text"
  } else {
    puts "$check: FAIL $text"
    incr failures
  }
}

# End with the exit code that the verdicts call for
proc finish {} {
  global check failures
  if {$failures} {
    puts "$check: missed targets: $failures"
    exit 1
  }
  exit 0
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um2 {value} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$value / $dbu / $dbu}]
}

# Check the arguments and read the database
if {$level ni {deser_engine hessonite_deser}} {
  cannot_run "LEVEL is '$level', not deser_engine or hessonite_deser"
}
if {$database eq "" || ![file readable $database]} {
  cannot_run "DATABASE '$database' is not a readable file"
}
read_db $database
if {[ord::get_db_block] eq "NULL"} {
  cannot_run "$database holds no block"
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  cannot_run "$database holds block [$block getName], not $level"
}
puts "$check: $level from $database"
