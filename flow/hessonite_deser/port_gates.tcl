# Output gates at their pins
# An output that an input port gates (reg_ack by reg_rst_n, the ready and
# valid outputs by rst_n) has 350 ps from pin to pin at SS. Global
# placement put reg_ack's gate beside the reset synchronizers, 300 um from
# both pins, and placement ended 336 ps short on that path. Each such gate
# is moved to its output pin, with its own copy of any inverter or buffer
# between it and the input port that also drives other logic, and the input
# port's buffer is moved to its own pin.

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc single_input {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc move_to_pin {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
}

set block [ord::get_db_block]
set gates 0
set copies 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }

  # walk back through buffers to the gate
  set gate ""
  set driver [output_driver $net]
  while {$driver ne ""} {
    set inst [$driver getInst]
    if {[$inst isBlock] || [[$inst getMaster] isSequential]} { break }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
    set driver [output_driver [[$inst findITerm A] getNet]]
  }
  if {$gate eq ""} { continue }

  # find the inputs that an input port reaches through buffers and inverters
  set gated 0
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
    set chain {}
    set load $input
    set from_port 0
    while {1} {
      set input_net [$load getNet]
      if {[llength [$input_net getBTerms]] > 0} {
        set from_port 1
        break
      }
      set driver [output_driver $input_net]
      if {$driver eq "" || ![single_input [$driver getInst]]} { break }
      set cell [$driver getInst]
      set cell_input [$cell findITerm A]
      # stop at the port's own input buffer, and stand it at its pin
      set port_terms [[$cell_input getNet] getBTerms]
      if {[llength $port_terms] > 0 && [regexp {^BUF} [[$cell getMaster] getName]]} {
        move_to_pin $cell [lindex $port_terms 0]
        set from_port 1
        break
      }
      lappend chain [list $cell $load]
      set load $cell_input
    }
    if {!$from_port} { continue }
    set gated 1

    # copy each cell of the chain that drives other logic as well
    set moved_load ""
    foreach link $chain {
      lassign $link cell load
      if {$moved_load ne ""} {
        set load $moved_load
        set moved_load ""
      }
      set output_net [[$cell findITerm Y] getNet]
      if {[llength [$output_net getITerms]] + [llength [$output_net getBTerms]] <= 2} {
        move_to_pin $cell $bterm
        continue
      }
      # number the copies: a cell shared by two gated outputs is copied twice
      set copy [odb::dbInst_create $block [$cell getMaster] "[$cell getName]_port_copy_$copies"]
      set copy_net [odb::dbNet_create $block "[$output_net getName]_port_copy_$copies"]
      [$copy findITerm A] connect [[$cell findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      $load disconnect
      $load connect $copy_net
      $copy setPlacementStatus PLACED
      move_to_pin $copy $bterm
      set moved_load [$copy findITerm A]
      incr copies
    }
  }
  if {$gated} {
    move_to_pin $gate $bterm
    puts "port_gates: [$gate getName] ([[$gate getMaster] getName]) to [$bterm getName]"
    incr gates
  }
}
puts "port_gates: $gates output gates moved to their pins, $copies cells copied"
