# Bad cell mix: half of the RVT cells swapped for their SLVT twins
# The SLVT check must miss 32% on this database.
# Usage: INPUT=.../5_place.odb OUTPUT=build/tests/slvt_swap.odb openroad -exit tests/checks/slvt_swap.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
  if {[incr index] % 2 == 0} { continue }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swap: swapped $swapped of $index RVT cells for SLVT"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
