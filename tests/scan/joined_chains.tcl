# Bad chains: chain 3 runs on through chain 4, and one flop of chain 5
# takes its clock from rst_n
# The floorplan check must fail the chain ends, the length limit and the
# single clock domain on it.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "deser_engine"}]
read_db build/flow/$level/6_stitch.odb
set block [ord::get_db_block]

# The first flop that a port reaches through the hop buffers
proc first_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      if {[string match scan_hop_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "joined_chains: $port reaches no SI"
}

# The buffer in front of a scan_out port
proc out_buffer {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "joined_chains: $port has no buffer in front of it"
}

# Feed the head of chain 4 from the end of chain 3, and scan_out[3] from the
# end of chain 4, leaving scan_out[4] undriven
set buffer3 [out_buffer "scan_out\[3\]"]
set buffer4 [out_buffer "scan_out\[4\]"]
set tail3 [[$buffer3 findITerm A] getNet]
set tail4 [[$buffer4 findITerm A] getNet]
set head [first_flop "scan_in\[4\]"]
[$head findITerm SI] disconnect
[$head findITerm SI] connect $tail3
[$buffer3 findITerm A] disconnect
[$buffer3 findITerm A] connect $tail4
[$buffer4 findITerm A] disconnect
puts "joined_chains: [$head getName] now follows the end of chain 3, and chain 4 ends at scan_out\[3\]"

# Clock the head of chain 5 from the reset input
set flop [first_flop "scan_in\[5\]"]
set reset_net ""
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  set reset_net [[[$iterm getInst] findITerm Y] getNet]
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $reset_net
puts "joined_chains: [$flop getName] is now clocked from rst_n"

file mkdir build/flow/tests
write_db build/flow/tests/joined_chains.odb
puts "joined_chains: wrote build/flow/tests/joined_chains.odb"
