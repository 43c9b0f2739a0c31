# Scan flip-flop swap
# Expects LEVEL. OpenROAD's scan_replace crashes on ASAP7, so every plain
# flop is swapped for its scan twin in the database. SE goes to scan_en.
# Until the chains are stitched after global placement, SI takes the flop's
# own QN, so that no scan input is left floating or untimed.

set level $::env(LEVEL)
set input 3_pdn
source flow/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Flops that stay off the chains: the first stage of every synchronizer,
# and the test access port's side, which has no chain of its own: every
# flop that tck clocks
set keep_patterns {*stage1*}
set test_clock_flops {}
if {[llength [get_clocks -quiet tck]]} {
  foreach cell [all_registers -clock tck -cells] {
    lappend test_clock_flops [string map {\\ ""} [get_full_name $cell]]
  }
}

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: scan_en drives no net"
}

# Swap DFFHQN for SDFH and DFFLQN for SDFL, drive for drive and flavour for flavour
set swapped 0
set kept 0
set masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
    continue
  }
  set skip [expr {[string map {\\ ""} [$inst getName]] in $test_clock_flops}]
  foreach pattern $keep_patterns {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set scan_name SDF${edge}x${drive}_ASAP7_75t_$flavour
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan: no master $scan_name for [$inst getName]"
  }
  # Replace the flop by a new instance of the same name, since the two
  # masters' pins differ and swapMaster refuses them
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${inst_name}__qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  dict incr masters $scan_name
  incr swapped
}
puts "scan: swapped $swapped flops, kept $kept off the chains"
dict for {name count} $masters {
  puts "scan:   $count $name"
}

# Report what remains unscanned: asynchronous flops and those kept
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    if {$plain < 20} {
      puts "scan:   not on a chain: [$inst getName] ([$master getName])"
    }
    incr plain
  }
}
puts "scan: $plain flops are not on a chain"

# Count the clock gates, which stay as synthesized: ICG is on the dont-use
# list, so the resizer neither swaps nor adds one
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts "scan: $gates clock gates, their test enables on scan_en"

write_db $build/4_scan.odb
puts "scan: wrote $build/4_scan.odb"
