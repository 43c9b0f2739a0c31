# Via resistance for extraction
# The kit's technology LEF gives its cut layers no resistance, so the
# extractor took every via as a short: the engine's routed database read
# one pin over the 0.32 ns slew limit at SS where sign-off, whose
# extraction counts the vias, read 17 (r41). Give each cut layer the
# resistance that the platform's own wire model (setRC.tcl) gives its via,
# in ohms, before extract_parasitics. V9, which the platform leaves out,
# takes V8's value (the two share a pitch).
proc set_via_resistance {} {
  set tech [ord::get_db_tech]
  set model $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set channel [open $model]
  set text [read $channel]
  close $channel
  set values [dict create]
  foreach {-> layer kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $text] {
    dict set values $layer [expr {$kohm * 1000.0}]
  }
  if {[dict size $values] < 8} {
    error "via_resistance: only [dict size $values] via resistances in $model"
  }
  if {![dict exists $values V9]} {
    dict set values V9 [dict get $values V8]
  }
  dict for {layer ohms} $values {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "via_resistance: the technology has no layer $layer"
    }
    $cut setResistance $ohms
  }
  puts "via_resistance: [join [lmap {layer ohms} $values {format {%s %.1f} $layer $ohms}] {, }] ohm"
}
