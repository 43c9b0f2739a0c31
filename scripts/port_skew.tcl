# Clock skew across the engine boundary
# Usage: LEVEL=deser_engine DATABASE=build/flow/deser_engine/9_final.odb openroad -exit scripts/port_skew.tcl
#        LEVEL=hessonite_deser DATABASE=build/flow/hessonite_deser/9_final.odb openroad -exit scripts/port_skew.tcl
# The engine's run writes the clock arrival of the registers behind each of
# its ports to LATENCY (build/port_skew/deser_engine.latency). The top's run
# adds each engine's clock pin arrival to it and compares the result with
# the top's registers on the other side of every engine pin.

set check port_skew
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}

# Read the SS corner with the SRAMs' views and, at the top, the engine's
foreach library [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
  if {[regexp {DFFHQN[HV]} $library]} { continue }
  read_liberty $library
}
foreach master {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "hessonite_deser"} {
  read_liberty build/flow/deser_engine/deser_engine_slow.lib
}
source [file join [file dirname [info script]] open_database.tcl]

# Time with the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Read the extracted parasitics beside the database, or estimate them from
# the placement
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
if {[file readable $spef]} {
  read_spef $spef
  puts "$check: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "$check: parasitics estimated from the placement"
}
set latency_file [expr {[info exists ::env(LATENCY)] ? $::env(LATENCY) : "build/port_skew/deser_engine.latency"}]

# Stop when the clock port still drives the registers directly
proc check_tree {} {
  set port [[ord::get_db_block] findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    cannot_run "no clk port"
  }
  set sinks 0
  set buffers 0
  foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} { continue }
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      incr sinks
    }
  }
  if {$buffers == 0 || $sinks > 16} {
    cannot_run "clk drives $sinks sinks and $buffers buffers directly, so the database has no clock tree"
  }
}
check_tree

# Clock arrival at a clock pin in ps, midway between early and late as
# signoff takes it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# Sort a clock pin by its cell: register, macro (an SRAM, or an engine at
# the top) or clock gate
proc kind {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match fake* $master]} {
    return macro
  }
  if {$master eq "deser_engine"} {
    return engine
  }
  if {[string match DFFL* $master]} {
    cannot_run "[get_full_name $pin] is clocked on the falling edge"
  }
  return register
}

# Clock pins of the registers, SRAMs and clock gates that capture from a
# port, or through an engine's output pin at the top. The clock pin of each
# check is taken from its capture clock path, so a macro's or a gate's pin
# counts as well as a flop's.
proc capture_pins {object} {
  set option [expr {$::level eq "deser_engine" ? "-from" : "-through"}]
  set pins {}
  foreach end [find_timing_paths $option $object -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$end is_check]} { continue }
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL"} { continue }
    lappend pins [$clock_path pin]
  }
  return [lsort -unique $pins]
}

# Clock pins of the registers, SRAMs and engines that launch into a port or
# pin. OpenSTA's launch latency of a path end is the clock's source latency,
# which is 0 here, so the launching pins are found from the fan-in instead.
proc launch_pins {to} {
  set pins {}
  foreach pin [get_fanin -to $to -startpoints_only -flat] {
    if {[$pin is_top_level_port]} { continue }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Arrivals by kind of the clock pins that capture from or launch into a port
# or pin. Each pin is also kept once in clock_pins for the summary.
set clock_pins {}
proc arrivals {object side} {
  global clock_pins
  set pins [expr {$side eq "capture" ? [capture_pins $object] : [launch_pins $object]}]
  set found {}
  foreach pin $pins {
    set kind [kind $pin]
    set value [arrival $pin]
    dict lappend found $kind $value
    dict set clock_pins [get_full_name $pin] [list $kind $value]
  }
  return $found
}

proc span {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Functional signal ports, without the clock, the scan ports and the
# supplies (get_fanin crashes on a supply port)
proc signal_ports {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || [string match scan_* $name] || $name eq "test_mode"} { continue }
    if {[get_property $port direction] ni {input output}} { continue }
    lappend found $port
  }
  return $found
}

if {$level eq "deser_engine"} {
  # Measure the clock pins behind each engine port
  file mkdir [file dirname $latency_file]
  set channel [open $latency_file w]
  puts $channel "# Generated by scripts/port_skew.tcl from $database: port, direction, kind, clock pins, least and most arrival at SS (ps)"
  set measured 0
  set unreached {}
  foreach port [signal_ports] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set found [arrivals $port [expr {$direction eq "input" ? "capture" : "launch"}]]
    if {![dict size $found]} {
      lappend unreached $name
      continue
    }
    dict for {kind values} $found {
      lassign [span $values] low high
      puts $channel [format "%s %s %s %d %.1f %.1f" $name $direction $kind [llength $values] $low $high]
    }
    incr measured
  }
  close $channel
  if {$measured == 0} {
    cannot_run "no port of $level reaches a register"
  }
  if {[llength $unreached]} {
    puts "$check: note [llength $unreached] ports reach no register: [lrange $unreached 0 9]"
  }
  puts [format "%s: %d of %d ports measured, written to %s" $check $measured [llength [signal_ports]] $latency_file]
  set all {}
  dict for {name entry} $clock_pins {
    dict lappend all {*}$entry
  }
  foreach kind {register macro gate} {
    if {![dict exists $all $kind]} { continue }
    lassign [span [dict get $all $kind]] low high
    puts [format "%s: engine port %s clock pins %.1f to %.1f ps, %d pins" $check $kind $low $high [llength [dict get $all $kind]]]
  }
  puts "$check: note the skew across the boundary is judged in the top's run"
  finish
}

# At the top, read the engine's port arrivals
if {![file readable $latency_file]} {
  cannot_run "no engine latency file $latency_file; run this script on the engine first"
}
set channel [open $latency_file]
set inside {}
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} {
    puts "$check: engine arrivals [string range $line 2 end]"
    continue
  }
  if {[scan $line "%s %s %s %d %f %f" name direction kind count low high] != 6} {
    cannot_run "unparsed line in $latency_file: $line"
  }
  dict lappend inside $name $kind $low $high
}
close $channel

# Take the bound from the specification's core clock period: signoff holds
# port registers on ASAP7 within 5% of the period of their mean, and the
# same bound applies across the boundary
set limits signoff/hessonite_deser.limits.toml
set period ""
set block ""
set channel [open $limits]
while {[gets $channel line] >= 0} {
  if {[string match {\[*} $line]} {
    set block $line
    set names ""
    set modes ""
  }
  regexp {^name = (.*)$} $line -> names
  regexp {^modes = (.*)$} $line -> modes
  if {$block eq {[[timing.clock]]} && $names eq {["clk"]} && [string match {*"func"*} $modes]} {
    regexp {^period_ns = ([0-9.]+)} $line -> period
  }
}
close $channel
if {$period eq ""} {
  cannot_run "no period of clk in the func mode in $limits"
}
set bound [expr {0.05 * $period * 1000.0}]
puts [format "%s: bound %.1f ps, 5%% of the %.3f ns period in %s" $check $bound $period $limits]

# Compare both sides of every engine pin
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
  set clock_pin [arrival [get_pins $engine/clk]]
  set top_side {}
  set engine_side {}
  set pins 0
  foreach pin [get_pins $engine/*] {
    set name [get_property $pin lib_pin_name]
    if {![dict exists $inside $name]} { continue }
    set side [expr {[get_property $pin direction] eq "input" ? "launch" : "capture"}]
    dict for {kind values} [arrivals $pin $side] {
      dict lappend top_side $kind {*}$values
    }
    foreach {kind low high} [dict get $inside $name] {
      dict lappend engine_side $kind [expr {$clock_pin + $low}] [expr {$clock_pin + $high}]
    }
    incr pins
  }
  if {![dict exists $top_side register] || ![dict exists $engine_side register]} {
    cannot_run "no registers on both sides of $engine"
  }

  # Report each kind of clock pin on both sides
  puts [format "%s: %s clock pin %.1f ps, %d pins measured" $check $engine $clock_pin $pins]
  set judged {}
  foreach {side found} [list top $top_side engine $engine_side] {
    foreach kind {register macro gate engine} {
      if {![dict exists $found $kind]} { continue }
      set values [dict get $found $kind]
      lassign [span $values] low high
      puts [format "%s: %s %s %s clock pins %.1f to %.1f ps" $check $engine $side $kind $low $high]
      if {$kind in {register macro}} {
        lappend judged {*}$values
      }
    }
  }

  # Judge registers and SRAMs. Clock gates sit early in the tree by design
  # and are no sinks of it, so they are reported only.
  lassign [span $judged] low high
  set middle [expr {($low + $high) / 2.0}]
  verdict [expr {$high - $middle <= $bound}] [format "%s registers and SRAMs on both sides within %.1f ps of %.1f ps (at most %.1f ps)" \
    $engine [expr {$high - $middle}] $middle $bound]
}

finish
