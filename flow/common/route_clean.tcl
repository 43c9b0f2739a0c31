# Route clean-up after the timing ECO
# Expects LEVEL. Reads 8_eco (CLEAN_INPUT names another ECO database) and the router's violation report of that
# stage, and writes 8_clean. The ECO's router session keeps every wire
# that the round left alone; in r40 the engine's ended with 434 violations
# that its passes 4 to 24 did not touch (no CPU time in any of them),
# between kept wires and the new ones. Each round here takes the wires off
# every signal net that a violation names and routes them again, up to
# CLEAN_ROUNDS rounds (3 unless set), and stops when none is left.

set level $::env(LEVEL)
set input [expr {[info exists ::env(CLEAN_INPUT)] ? $::env(CLEAN_INPUT) : "8_eco"}]
set output 8_clean
set ::clock_tree_built 1
source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$highest -clock M4-$highest
if {![grt::have_routes]} {
  error "route_clean: $input.odb holds no global route"
}

# Violations and the nets they name, from a router report
proc read_violations {file} {
  if {![file readable $file]} {
    error "route_clean: no violation report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regexp -all {violation type:} $text]
  set nets [dict create]
  foreach {whole name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $name 1
  }
  return [list $count [dict keys $nets]]
}

# A router session that keeps routed wires can stop with DRT-1231 on a pin
# without access point (r40: u_scheduler.in_flight[7]'s SE pin, in the ECO
# and again here). Its error returns only the code, so the pins come from
# the stage's log, which make writes through tee; their nets lose their
# wires and the route runs again, up to three times.
proc route_with_retries {report} {
  global block build output passes
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $report -droute_end_iter [expr {$passes - 1}] -or_seed 1 -verbose 1
    } message]
    if {!$failed} { return }
    puts "route_clean: detailed routing stopped: $message"
    if {$attempt > 3} {
      error "route_clean: detailed routing failed after $attempt attempts: $message"
    }
    set pins {}
    set log $build/logs/$output.log
    if {[file exists $log]} {
      set channel [open $log]
      foreach line [split [read $channel] "\n"] {
        if {[regexp {ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
          lappend pins $pin
        }
      }
      close $channel
    }
    set cleared 0
    foreach pin [lsort -unique $pins] {
      set parts [split $pin /]
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      if {$inst eq "NULL"} { continue }
      set iterm [$inst findITerm [lindex $parts end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    if {$cleared == 0} {
      error "route_clean: detailed routing failed and no wire could be taken off: $message"
    }
    puts "route_clean: took the wires off $cleared nets that the router named, attempt $attempt"
  }
}

set rounds [expr {[info exists ::env(CLEAN_ROUNDS)] ? $::env(CLEAN_ROUNDS) : 3}]
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 64}]
set report $build/reports/$input.drc.rpt
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [read_violations $report] count names
  puts "route_clean: round $round, $count violations on [llength $names] nets in [file tail $report]"
  if {$count == 0} { break }
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  if {$cleared == 0} {
    error "route_clean: $count violations name no signal net with wires"
  }
  puts "route_clean: took the wires off $cleared nets"
  set report $build/reports/${output}_$round.drc.rpt
  route_with_retries $report
}
lassign [read_violations $report] count names
puts "route_clean: $count violations left"
check_antennas -report_file $build/reports/$output.antenna.rpt

set_propagated_clock [all_clocks]
write_db $build/$output.odb
puts "route_clean: wrote $build/$output.odb"
