# Hand-off views read back
# Run by scripts/views_check.sh: STEP lef in openroad, hierarchy, model and
# flat in sta, and compare in tclsh. Each step reads its inputs from the
# environment.

set step $::env(STEP)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $step}]
set views_failures 0

# Report, count and stop
proc views_say {text} {
  puts "views_check: $::label: $text"
}

proc views_fail {text} {
  views_say "FAIL $text"
  incr ::views_failures
}

proc views_stop {text} {
  views_say "FAIL cannot run: $text"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    views_stop "$name does not name a readable file"
  }
  return $::env($name)
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Read a netlist module's ports as a dict of name and direction, one entry
# per bit
proc netlist_ports {file module} {
  set channel [open $file]
  set ports {}
  set found 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $module\\M" $line]} {
      set found 1
      continue
    }
    if {!$found} { continue }
    if {[regexp {^\s*(wire|endmodule)\M} $line]} { break }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
      continue
    }
    if {$high eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  close $channel
  if {!$found || ![dict size $ports]} {
    views_stop "no ports of module $module in $file"
  }
  return $ports
}

# Read the cells and the SRAM views of one corner
proc read_corner {corner masters} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]]
  if {![llength $libraries]} {
    views_stop "no cell libraries for corner $corner in $platform"
  }
  foreach library $libraries {
    if {[regexp {DFFHQN[HV]} $library]} { continue }
    read_liberty $library
  }
  foreach master $masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# Read a timing model back and hold its pins to the netlist's ports
proc read_model {file cell ports} {
  if {[catch {read_liberty $file} message]} {
    views_stop "$file does not read: $message"
  }
  set library_cell [get_lib_cells -quiet */$cell]
  if {$library_cell eq ""} {
    views_stop "$file holds no cell $cell"
  }
  # A bus is listed with its bits, so the bus itself is left out
  set pins {}
  set buses {}
  foreach pin [get_lib_pins -quiet */$cell/*] {
    set name [get_name $pin]
    dict set pins $name [get_property $pin direction]
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict set buses $base 1
    }
  }
  foreach base [dict keys $buses] {
    dict unset pins $base
  }

  # write_timing_model lists the supplies as inputs of no capacitance
  set supplies [lmap name {VDD VSS} {expr {[dict exists $pins $name] && ![dict exists $ports $name] ? $name : [continue]}}]
  foreach name $supplies {
    dict unset pins $name
  }
  if {[llength $supplies]} {
    views_say "note $cell lists [join $supplies { and }] as inputs"
  }
  set missing [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    views_fail "$file: [llength $missing] ports without a pin (such as [lrange $missing 0 2]), [llength $extra] pins without a port (such as [lrange $extra 0 2])"
  } else {
    views_say "PASS $file reads, $cell has a pin for each of the [dict size $ports] ports"
  }
}

# Latest and earliest arrival at a pin for each launching clock edge, of
# paths launched by a clock: {clock edge} {max seconds min seconds}. A
# register launch carries its clock pin in the tag for reconvergence
# pessimism, and a path from an input port carries none. Where registered
# is set, the paths from input ports are left out.
proc arrivals {pin registered} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } $tag -> clock edge]} { continue }
          if {$registered && [regexp { crpr_pin null } $tag]} { continue }
          set key [list $clock $edge]
          set time [$path arrival]
          if {![dict exists $found $key $side]} {
            dict set found $key $side $time
          } else {
            dict set found $key $side [expr "$side\([dict get $found $key $side], $time\)"]
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

proc write_arrivals {channel kind names pin registered} {
  dict for {key times} [arrivals $pin $registered] {
    if {![dict exists $times max]} { continue }
    set early [expr {[dict exists $times min] ? [picoseconds [dict get $times min]] : "-"}]
    puts $channel "$kind $names [join $key {}] [picoseconds [dict get $times max]] $early"
  }
}

# Write the arrival at every output port
proc write_port_arrivals {channel registered} {
  set count 0
  foreach port [get_ports -filter "direction == output" *] {
    write_arrivals $channel port [get_full_name $port] [sta::get_port_pin $port] $registered
    incr count
  }
  return $count
}

switch -- $step {
  lef {
    # Read the abstract into a database of its own
    set lef [input_file LEF]
    set level $::env(LEVEL)
    set ports [netlist_ports [input_file NETLIST] $level]
    set database [odb::dbDatabase_create]
    odb::read_lef $database $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    if {[catch {odb::read_lef $database $lef} message]} {
      views_stop "$lef does not read: $message"
    }
    set master [$database findMaster $level]
    if {$master eq "NULL"} {
      views_stop "$lef holds no macro $level"
    }
    set dbu [[$database getTech] getDbUnitsPerMicron]
    set size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    if {[$master getType] ne "BLOCK"} {
      views_fail "$level is of class [$master getType], not BLOCK"
    }

    # Hold the pins to the netlist's ports, and look for both supplies
    set missing {}
    set wrong {}
    set empty {}
    set supplies {}
    set pins 0
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set shapes 0
      foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
      }
      if {!$shapes} { lappend empty $name }
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getSigType] "$name $shapes"
        continue
      }
      incr pins
      if {![dict exists $ports $name]} {
        lappend wrong "$name (no port)"
        continue
      }
      set direction [string tolower [$mterm getIoType]]
      if {$direction ne [dict get $ports $name]} {
        lappend wrong "$name ($direction, port [dict get $ports $name])"
      }
      dict unset ports $name
    }
    set missing [dict keys $ports]
    if {[llength $missing] || [llength $wrong] || [llength $empty]} {
      views_fail "$lef: [llength $missing] ports without a pin (such as [lrange $missing 0 2]), [llength $wrong] pins that differ (such as [lrange $wrong 0 2]), [llength $empty] pins without shapes"
    } else {
      views_say "PASS $lef reads, $level $size, a pin for each of its $pins ports"
    }
    foreach type {POWER GROUND} {
      if {![dict exists $supplies $type]} {
        views_fail "$lef has no $type pin"
      } else {
        lassign [dict get $supplies $type] name shapes
        views_say "PASS $type pin $name with $shapes shapes"
      }
    }
    set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    if {![llength $layers]} {
      views_fail "$lef has no obstructions"
    } else {
      views_say "obstructions on [join $layers {, }]"
    }
  }

  hierarchy {
    # Time the top's netlist on its extracted wires with the engine's
    # model read back
    set corner $::env(CORNER)
    set out $::env(ARRIVALS)
    read_corner $corner {fakeram_256x128 fakeregfile_64x64}
    read_model [input_file ENGINE_LIBERTY] deser_engine [netlist_ports [input_file ENGINE_NETLIST] deser_engine]
    read_verilog [input_file TOP_NETLIST]
    if {[catch {link_design hessonite_deser} message]} {
      views_stop "hessonite_deser does not link: $message"
    }
    if {[catch {read_spef [input_file TOP_SPEF]} message]} {
      views_stop "$::env(TOP_SPEF) does not read: $message"
    }
    set ::clock_tree_built 1
    read_sdc constraints/hessonite_deser.func.sdc
    set_propagated_clock [all_clocks]

    # Record the arrivals at the top's loads of every engine output, and
    # at the top's output ports
    set channel [open $out w]
    set loads 0
    set copies [lsort [lmap instance [get_cells -filter "ref_name == deser_engine" *] {get_full_name $instance}]]
    if {$copies ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
      views_stop "engine copies are '$copies', not u_engine0 to u_engine3"
    }
    set outputs 0
    foreach copy $copies {
      foreach pin [get_pins -filter "direction == output" $copy/*] {
        incr outputs
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { continue }
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
          set load [$iterator next]
          if {![$load is_load]} { continue }
          set name [get_full_name $load]
          if {[string match u_engine* $name]} { continue }
          write_arrivals $channel load "[get_full_name $pin] $name" $load 1
          incr loads
        }
        $iterator finish
      }
    }
    set ports [write_port_arrivals $channel 1]

    # Name the engine copy, if any, on each output's latest path, whose
    # flat run then gives that output's flat arrival
    set owned 0
    foreach path_end [find_timing_paths -to [get_ports -filter "direction == output" *] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set owner top
      foreach pin [[$path_end path] pins] {
        if {[regexp {^(u_engine\d+)/} [get_full_name $pin] -> owner]} { break }
      }
      if {$owner ne "top"} { incr owned }
      puts $channel "owner [get_full_name [$path_end pin]] $owner"
    }
    close $channel
    views_say "wrote arrivals at $loads top loads of $outputs engine outputs and at $ports output ports, $owned of them through an engine, to $out"
  }

  model {
    # Time the top's model read back, in a shell that only passes its pins
    # through, with the constraints' clocks, drivers, derates and loads
    set out $::env(ARRIVALS)
    set ports [netlist_ports [input_file TOP_NETLIST] hessonite_deser]
    read_corner $::env(CORNER) {}
    read_model [input_file TOP_LIBERTY] hessonite_deser $ports
    set shell [file rootname $out].v
    set channel [open $shell w]
    set buses {}
    dict for {name direction} $ports {
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_direction $base $direction
      } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
      }
    }
    puts $channel "module hessonite_deser_shell ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
      puts $channel "  [dict get $bus_direction $name] $range$name;"
    }
    puts $channel "  hessonite_deser u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $shell
    if {[catch {link_design hessonite_deser_shell} message]} {
      views_stop "the model's shell does not link: $message"
    }
    set constraints constraints/hessonite_deser.func.sdc
    set applied 0
    set sdc [open $constraints]
    while {[gets $sdc line] >= 0} {
      if {[regexp {^(create_clock|set_load|set_driving_cell) } $line] || [regexp {^set_timing_derate [^$\[]*$} $line]} {
        eval $line
        incr applied
      }
    }
    close $sdc
    if {$applied < 9} {
      views_stop "only $applied clock, driver, derate and load commands in $constraints"
    }
    # The model's clock pin carries the tree's insertion delay, which an
    # ideal clock would take off every clock-to-output arc
    set_propagated_clock [all_clocks]
    set channel [open $out w]
    set count [write_port_arrivals $channel 0]
    close $channel
    views_say "wrote the model's arrivals at $count output ports to $out"
  }

  flat {
    # Time one engine copy from its netlist and parasitics inside the top,
    # the other three from their model. With all four copies flat, a
    # session passed 7.9 GB while still reading the parasitics.
    set corner $::env(CORNER)
    set copy $::env(COPY)
    set hierarchy [input_file HIERARCHY_ARRIVALS]
    read_corner $corner {fakeram_256x128 fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64}
    read_model [input_file ENGINE_LIBERTY] deser_engine [netlist_ports [input_file ENGINE_NETLIST] deser_engine]
    read_verilog [input_file ENGINE_FLAT_NETLIST]
    read_verilog [input_file TOP_COPY_NETLIST]
    if {[catch {link_design hessonite_deser} message]} {
      views_stop "hessonite_deser does not link: $message"
    }
    set flat [lmap instance [get_cells -filter "ref_name == deser_engine_flat" *] {get_full_name $instance}]
    if {$flat ne $copy} {
      views_stop "the copies with a netlist are '$flat', not $copy"
    }
    foreach {name options} [list ENGINE_SPEF [list -path $copy] TOP_SPEF {} BOUNDARY_SPEF {}] {
      if {[catch {read_spef {*}$options [input_file $name]} message]} {
        views_stop "$::env($name) does not read: $message"
      }
    }
    set report [file rootname $::env(ARRIVALS)].annotation
    report_parasitic_annotation > $report
    set channel [open $report]
    set annotation [read $channel]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      views_stop "unparsed report_parasitic_annotation in $report"
    }
    views_say "note $unannotated drivers without parasitics, such as the tree's dummy loads"
    set ::clock_tree_built 1
    read_sdc constraints/hessonite_deser.func.sdc
    set_propagated_clock [all_clocks]

    # Derate the engine's SRAMs as its own constraints do
    set engine_sdc constraints/deser_engine.func.sdc
    set derates 0
    set channel [open $engine_sdc]
    while {[gets $channel line] >= 0} {
      if {[regexp {^set sram_cells } $line] || [regexp {^set_timing_derate .*\$sram_cells$} $line]} {
        eval $line
        incr derates
      }
    }
    close $channel
    if {$derates != 3} {
      views_stop "found $derates of the SRAM derate lines in $engine_sdc, not 3"
    }

    # Record the arrivals at this copy's loads that the hierarchical run
    # found, and at every output port
    set out $::env(ARRIVALS)
    set channel [open $out w]
    puts $channel "flat $copy"
    set input [open $hierarchy]
    set loads 0
    set done {}
    while {[gets $input line] >= 0} {
      lassign [split $line " "] kind engine_pin name
      if {$kind ne "load" || ![string match $copy/* $engine_pin] || [dict exists $done $name]} { continue }
      dict set done $name 1
      set load [sta::find_pin $name]
      if {$load eq "NULL" || $load eq ""} {
        set load [sta::get_port_pin [get_ports -quiet $name]]
      }
      write_arrivals $channel load "$engine_pin $name" $load 1
      incr loads
    }
    close $input
    set ports [write_port_arrivals $channel 1]
    close $channel
    views_say "wrote arrivals at $loads top loads of $copy and $ports output ports to $out"
  }

  compare {
    # Compare the models' late arrivals with the flat ones. An engine's
    # loads take the run in which that copy is flat. An output port takes
    # the run in which the copy on its latest path is flat, and a port that
    # no engine feeds the latest of the four runs.
    set margin $::env(MARGIN)
    set flat_loads {}
    set flat_ports {}
    foreach file $::env(FLAT_ARRIVALS) {
      if {![file readable $file]} {
        views_stop "no flat arrivals $file"
      }
      set channel [open $file]
      set copy ""
      while {[gets $channel line] >= 0} {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
          flat { set copy [lindex $fields 1] }
          load {
            lassign $fields - owner name clock late early
            dict set flat_loads [list $name $clock] [list $owner $late $early]
          }
          port {
            lassign $fields - name clock late early
            dict set flat_ports [list $name $clock] $copy [list $name $late $early]
          }
        }
      }
      close $channel
      if {$copy eq ""} {
        views_stop "$file names no flat copy"
      }
    }

    set model_loads {}
    set owners {}
    set channel [open [input_file HIERARCHY_ARRIVALS]]
    while {[gets $channel line] >= 0} {
      set fields [split $line " "]
      switch -- [lindex $fields 0] {
        load {
          lassign $fields - owner name clock late early
          dict set model_loads [list $name $clock] [list $owner $late $early]
        }
        owner {
          dict set owners [lindex $fields 1] [lindex $fields 2]
        }
      }
    }
    close $channel
    set model_ports {}
    set channel [open [input_file MODEL_ARRIVALS]]
    while {[gets $channel line] >= 0} {
      set fields [split $line " "]
      if {[lindex $fields 0] ne "port"} { continue }
      lassign $fields - name clock late early
      dict set model_ports [list $name $clock] [list $name $late $early]
    }
    close $channel

    # Pick each port's flat run
    set picked {}
    dict for {key runs} $flat_ports {
      set name [lindex $key 0]
      set owner [expr {[dict exists $owners $name] ? [dict get $owners $name] : "top"}]
      if {$owner ne "top"} {
        if {[dict exists $runs $owner]} {
          dict set picked $key [dict get $runs $owner]
        }
        continue
      }
      set latest ""
      dict for {copy entry} $runs {
        if {$latest eq "" || [lindex $entry 1] > [lindex $latest 1]} {
          set latest $entry
        }
      }
      dict set picked $key $latest
    }

    foreach {title kind unit model flat} [list "engine model" load "engine outputs" $model_loads $flat_loads \
        "top model" port ports $model_ports $picked] {
      set worst 0.0
      set over 0
      set where ""
      set early_worst ""
      set unmatched {}
      set compared {}
      dict for {key entry} $model {
        lassign $entry owner late early
        if {![dict exists $flat $key]} {
          lappend unmatched "$key (model only)"
          continue
        }
        lassign [dict get $flat $key] - flat_late flat_early
        dict set compared $owner 1
        set difference [expr {$late - $flat_late}]
        if {abs($difference) > $margin} {
          incr over
        }
        if {$where eq "" || abs($difference) > abs($worst)} {
          set worst $difference
          set place [expr {$owner eq [lindex $key 0] ? $owner : "$owner at [lindex $key 0]"}]
          if {$kind eq "port" && [dict exists $owners $owner] && [dict get $owners $owner] ne "top"} {
            append place " through [dict get $owners $owner]"
          }
          set where [format "%s (%s, model %.1f, flat %.1f ps)" $place [lindex $key 1] $late $flat_late]
        }
        if {$early ne "-" && $flat_early ne "-"} {
          set early_difference [expr {$early - $flat_early}]
          if {$early_worst eq "" || $early_difference > [lindex $early_worst 0]} {
            set early_worst [list $early_difference $owner [lindex $early_worst 2]]
          }
          if {[lindex $early_worst 2] eq "" || $early_difference < [lindex $early_worst 2]} {
            lset early_worst 2 $early_difference
          }
        }
      }
      dict for {key entry} $flat {
        if {![dict exists $model $key]} {
          lappend unmatched "$key (flat only)"
        }
      }
      if {![dict size $compared]} {
        views_fail "$title: no arrival to compare"
        continue
      }
      set text [format "%s: worst late difference %+.1f ps, %s, over %d arrivals at %d %s" \
        $title $worst $where [expr {[dict size $model] - [llength $unmatched]}] [dict size $compared] $unit]
      if {abs($worst) > $margin} {
        views_fail "$text, $over of them over the margin of $margin ps"
      } else {
        views_say "PASS $text, within $margin ps"
      }
      if {[llength $unmatched]} {
        views_fail "$title: [llength $unmatched] arrivals on one side only, such as [lrange $unmatched 0 2]"
      }
      if {$early_worst ne ""} {
        lassign $early_worst latest owner earliest
        views_say [format "note %s: early arrivals, which are not judged, differ by %+.1f to %+.1f ps from the flat ones, the latest at %s" \
          $title $earliest $latest $owner]
      }
    }
  }

  default {
    views_stop "unknown step '$step'"
  }
}

views_say "done, $views_failures failures"
exit [expr {$views_failures ? 1 : 0}]
