# Bad chain: one flop of chain 3 bypassed
# The 400th flop's successor takes its SI from the 399th flop, so the chain
# loses a flop and its parity, and the bypassed flop leaves the chain. The
# scan shift simulation and the floorplan check must both fail on it.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "deser_engine"}]
read_db build/flow/$level/6_stitch.odb
set block [ord::get_db_block]

# Walk chain 3 from its port through the SI pins and the hop buffers
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set order {}
while {[llength $order] < 401} {
  set next ""
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    } elseif {[string match scan_hop_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set buffer [$iterm getInst]
    }
  }
  if {$next ne ""} {
    lappend order $next
    set net [[$next findITerm QN] getNet]
  } elseif {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  } else {
    error "skip_flop: chain 3 ends after [llength $order] flops"
  }
}

# Reconnect the SI of the 401st flop to the QN of the 399th
set bypassed [lindex $order 399]
set successor [lindex $order 400]
set source [[[lindex $order 398] findITerm QN] getNet]
[$successor findITerm SI] disconnect
[$successor findITerm SI] connect $source
puts "skip_flop: [$successor getName] now takes SI from [$source getName], so [$bypassed getName] is off chain 3"

file mkdir build/flow/tests
write_db build/flow/tests/skip_flop.odb
puts "skip_flop: wrote build/flow/tests/skip_flop.odb"
