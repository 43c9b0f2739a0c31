# Flat timing, one mode and corner
# Run by scripts/flat_timing.sh in sta, which sets every variable below.

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set development [expr {$::env(FLAT_DEVELOPMENT) eq "1"}]
set failures 0
file mkdir $out

proc say {text} {
  puts "flat_timing: $::mode $::corner: $text"
}

proc fail {text} {
  say "FAIL $text"
  incr ::failures
}

proc cannot_run {text} {
  say "FAIL cannot run: $text"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Check the inputs
foreach name {ENGINE_NETLIST ENGINE_SPEF TOP_NETLIST TOP_SPEF BOUNDARY_SPEF} {
  set path $::env($name)
  if {$name in {TOP_SPEF BOUNDARY_SPEF} && $development} { continue }
  if {$path eq "" || ![file readable $path]} {
    cannot_run "$name '$path' is not a readable file"
  }
}

# Read the cells and the SRAM views of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]]
if {![llength $libraries]} {
  cannot_run "no cell libraries for corner $corner in $platform"
}
foreach library $libraries {
  if {[regexp {DFFHQN[HV]} $library]} { continue }
  read_liberty $library
}
foreach master {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Link the top with the engine's netlist
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design hessonite_deser} message] || ![llength [get_cells -quiet u_engine*]]} {
  cannot_run "hessonite_deser does not link: $message"
}
say "linked [llength [get_cells -hierarchical *]] instances"

# Accept black boxes only for the kit's physical cells, which have no
# timing view
set unknown {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} { continue }
  if {[get_property $instance liberty_cell] ne "NULL"} { continue }
  set master [get_property $instance ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { continue }
  dict incr unknown $master
}
if {[dict size $unknown]} {
  cannot_run "instances of cells with no timing view: $unknown"
}

# Find the engine copies
set copies {}
foreach instance [get_cells -filter "ref_name == deser_engine" *] {
  if {![get_property $instance is_hierarchical]} {
    cannot_run "[get_full_name $instance] has no netlist"
  }
  lappend copies [get_full_name $instance]
}
set copies [lsort $copies]
if {$copies ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
  cannot_run "engine copies are '$copies', not u_engine0 to u_engine3"
}

# Read each level's parasitics, the engine's once for every copy, and then
# the joined boundary nets, which replace both levels' parts of them
foreach copy $copies {
  if {[catch {read_spef -path $copy $::env(ENGINE_SPEF)} message]} {
    cannot_run "$::env(ENGINE_SPEF) does not read for $copy: $message"
  }
}
if {!$development} {
  foreach name {TOP_SPEF BOUNDARY_SPEF} {
    if {[catch {read_spef $::env($name)} message]} {
      cannot_run "$::env($name) does not read: $message"
    }
  }
}

# Count the loads that a driver reaches, across the hierarchy
proc loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [port_loads $name]
  }
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_load]} { incr count }
  }
  $iterator finish
  return $count
}

# Count the cell and instance pins that a top-level input port reaches
proc port_loads {name} {
  set port [get_ports -quiet $name]
  if {$port eq ""} { return -1 }
  set net [get_nets -quiet $name]
  if {$net eq ""} { return 0 }
  set count 0
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_top_level_port]} { incr count }
  }
  $iterator finish
  return $count
}

# Count the unannotated drivers of each level. A driver with no load, such
# as a clock tree's dummy load, has no net to annotate. A partially
# annotated net counts against the level of each load that it misses, or
# against the top in a development run when the top drives it.
set annotation $out/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set counts {}
set partial {}
set section ""
set sections 0
while {[gets $channel line] >= 0} {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    incr sections
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq ""} { continue }
  set level top
  regexp {^(u_engine\d+)/} $name -> level
  if {$section eq "unannotated"} {
    if {!($development && $level eq "top") && [loads $name] == 0} {
      dict incr counts "$level unloaded"
    } else {
      dict incr counts "$level unannotated"
    }
    continue
  } elseif {![string match "  *" $line]} {
    set driver $name
    set driver_level $level
    continue
  }
  if {$development && $driver_level eq "top"} {
    set level top
  }
  if {![dict exists $partial "$level $driver"]} {
    dict set partial "$level $driver" 1
    dict incr counts "$level partially"
  }
}
close $channel
if {$sections != 2} {
  cannot_run "unparsed report_parasitic_annotation in $annotation"
}
foreach level [list top {*}$copies] {
  set found {unannotated 0 partially 0 unloaded 0}
  foreach key [dict keys $found] {
    if {[dict exists $counts "$level $key"]} {
      dict set found $key [dict get $counts "$level $key"]
    }
  }
  set text [format "%s parasitics: %d drivers unannotated, %d partially, %d without loads" \
    $level [dict get $found unannotated] [dict get $found partially] [dict get $found unloaded]]
  if {$level eq "top" && $development} {
    say "note $text, since a development run reads no SPEF of the top"
  } elseif {[dict get $found unannotated] || [dict get $found partially]} {
    fail $text
  } else {
    say "PASS $text"
  }
}

# Record an SDC's commands without applying them
proc record_sdc {file} {
  set reader [interp create]
  $reader eval {
    set commands {}
    foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
      proc $getter {args} "return \[list object $getter {*}\$args\]"
    }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc source {file} { lappend ::commands [list source $file] }
    proc unknown {args} { lappend ::commands $args; return "" }
  }
  set channel [open $file]
  $reader eval [read $channel]
  close $channel
  set commands [$reader eval {set commands}]
  interp delete $reader
  return $commands
}

# Apply the top's constraints with the built trees
set ::clock_tree_built 1
set top_sdc constraints/hessonite_deser.$mode.sdc
set engine_sdc constraints/deser_engine.$mode.sdc
foreach file [list $top_sdc $engine_sdc] {
  if {![file readable $file]} {
    cannot_run "no constraints $file"
  }
}
read_sdc $top_sdc
set top_commands [record_sdc $top_sdc]

# Apply the top's exceptions to an engine's pins through those pins. At the
# top they end at the engine model's checks, while here the pins are
# hierarchical and the paths end inside each copy, so a -to on them would
# match no endpoint.
foreach command $top_commands {
  set name [lindex $command 0]
  if {$name ni {set_false_path set_multicycle_path set_max_delay set_min_delay}} { continue }
  set index [lsearch -exact $command -to]
  if {$index < 0} { continue }
  set target [lindex $command [expr {$index + 1}]]
  if {[lindex $target 0] ne "object" || [lindex $target 1] ne "get_pins"} { continue }
  set patterns [lrange $target 2 end]
  if {[lsearch -not -glob $patterns u_engine*] >= 0} { continue }
  set pins [get_pins {*}$patterns]
  if {![llength $pins]} {
    cannot_run "the top's '$command' names no engine pins here"
  }
  set flat [lreplace $command $index [expr {$index + 1}] -through $pins]
  foreach position [lsearch -all -index 0 $flat object] {
    set object [lindex $flat $position]
    set flat [lreplace $flat $position $position [[lindex $object 1] {*}[lrange $object 2 end]]]
  }
  {*}$flat
  say "top exception '[lrange $command 0 $index] $patterns' applied through [llength $pins] engine pins"
}

# Carry the engine's own constraints into every copy. Clocks, uncertainty
# and global derates must equal the top's. Derates on cells apply to every
# copy as written. Case analysis on a port is set on that pin of each copy.
# Port budgets, drivers and loads are replaced by the top's own paths.
# Anything else stops the run, since it would be lost here.
set budgets 0
foreach command [record_sdc $engine_sdc] {
  set name [lindex $command 0]
  set objects [lsearch -all -inline -index 0 [lrange $command 1 end] object]
  switch -- $name {
    create_clock - set_clock_uncertainty {
      if {$command ni $top_commands} {
        cannot_run "the engine's '$command' differs from the top's clocks"
      }
    }
    set_timing_derate {
      if {![llength $objects]} {
        if {$command ni $top_commands} {
          cannot_run "the engine's '$command' differs from the top's derates"
        }
        continue
      }
      set options [lrange $command 1 end-1]
      set target [lindex $command end]
      if {[lindex $target 1] ne "get_lib_cells"} {
        cannot_run "the engine's '$command' names no library cells"
      }
      set_timing_derate {*}$options [get_lib_cells {*}[lrange $target 2 end]]
      say "engine derate $options on [lrange $target 2 end]"
    }
    set_case_analysis {
      lassign $command - value target
      if {[lindex $target 1] ne "get_ports"} {
        cannot_run "the engine's '$command' is not on a port"
      }
      foreach port [lrange $target 2 end] {
        foreach copy $copies {
          set_case_analysis $value [get_pins $copy/$port]
        }
      }
      say "engine case analysis $value on [lrange $target 2 end] of each copy"
    }
    set_driving_cell - set_load - set_input_delay - set_output_delay - source {
      incr budgets
    }
    default {
      cannot_run "the engine's '$command' has no rule here and would be lost"
    }
  }
}
say "engine port budgets, drivers and loads left to the top's paths: $budgets commands"

# Check that the case analysis reached the cells inside each copy
foreach command [record_sdc $engine_sdc] {
  if {[lindex $command 0] ne "set_case_analysis"} { continue }
  lassign $command - value target
  foreach port [lrange $target 2 end] {
    foreach copy $copies {
      set loads {}
      set iterator [[get_nets $copy/$port] pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_leaf] && [$pin is_load]} { lappend loads $pin }
      }
      $iterator finish
      set wrong 0
      foreach pin $loads {
        if {[sta::pin_sim_logic_value $pin] ne $value} { incr wrong }
      }
      if {![llength $loads]} {
        say "note no cell inside $copy reads $port"
      } elseif {$wrong} {
        fail "$copy/$port holds $value at [expr {[llength $loads] - $wrong}] of [llength $loads] cell inputs"
      }
    }
  }
}

# Report slack
set setup_worst [ps [sta::worst_slack_cmd max]]
set setup_total [ps [sta::total_negative_slack_cmd max]]
set hold_worst [ps [sta::worst_slack_cmd min]]
set hold_total [ps [sta::total_negative_slack_cmd min]]
set paths $out/paths.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths

# Count the unconstrained endpoints
set unconstrained_file $out/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set unconstrained 0
set channel [open $unconstrained_file]
while {[gets $channel line] >= 0} {
  regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> unconstrained
}
close $channel

say "setup WNS $setup_worst ps, TNS $setup_total ps, hold WNS $hold_worst ps, TNS $hold_total ps, unconstrained endpoints $unconstrained"

# Report the worst paths across the engine boundaries, and the worst
# through each copy among them
set boundary {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_full_name $pin] ne "$copy/clk"} { lappend boundary $pin }
  }
}
set crossing $out/crossing.rpt
close [open $crossing w]
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set found [find_timing_paths -through $boundary -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    fail "no $check path crosses an engine boundary"
    continue
  }
  set shown 0
  set seen {}
  foreach path $found {
    # Walk the data part of the path, from its launching clock pin or input
    # port to its end
    set pins [[$path path] pins]
    set last [expr {[llength $pins] - 1}]
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[sta::is_clock [lindex $pins $index]]} {
        set last $index
        break
      }
    }
    set levels {}
    foreach pin [lreverse [lrange $pins 0 $last]] {
      set level top
      regexp {^(u_engine\d+)/} [get_full_name $pin] -> level
      if {[lindex $levels end] ne $level} { lappend levels $level }
    }
    set first [expr {$shown < 5}]
    foreach level $levels {
      if {$level ne "top" && ![dict exists $seen $level]} {
        dict set seen $level 1
        set first 1
      }
    }
    if {!$first} { continue }
    incr shown
    say [format "crossing %s slack %s ps, %s: %s to %s" $check [ps [$path slack]] [join $levels " to "] \
      [get_full_name [lindex $pins $last]] [get_full_name [$path pin]]]
    sta::redirect_file_append_begin $crossing
    sta::report_path_ends [list $path]
    sta::redirect_file_end
  }
  foreach copy $copies {
    if {![dict exists $seen $copy]} {
      say "note no $check path through $copy among the worst [llength $found] crossing paths"
    }
  }
}

# Judge the mode and corner
if {$setup_worst < 0} {
  fail "setup slack $setup_worst ps"
}
if {$hold_worst < 0} {
  fail "hold slack $hold_worst ps"
}
if {$unconstrained} {
  fail "$unconstrained unconstrained endpoints (listed in $unconstrained_file)"
}
if {$development} {
  fail "development run: the top's nets are unannotated, so it cannot pass"
}
say "done, $failures failures"
exit [expr {$failures ? 1 : 0}]
