# wire and via parasitics of each corner as sign-off extracts them
# The platform's layer values are nominal, and its vias carry a tenth of the kit's cut
# resistance. Sign-off extracts the slow corner with 1.12 times and the fast corner with 0.88
# times the nominal capacitance, with the technology LEF's cut resistance, so the estimates
# that repair works from are brought to the same values here.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $handle]
close $handle

source $::env(L0C_COMMON_TCL)
set cut_ohms [cut_resistances]

foreach {corner scale} {slow 1.12 fast 0.88} {
  set layers 0
  foreach line [split $platform_rc "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line - layer ohms farads]} {
      set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
      incr layers
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line - kind ohms farads]} {
      set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
  }
  if {$layers == 0} {
    error "no layer values in the platform's setRC.tcl"
  }
  dict for {layer ohms} $cut_ohms {
    # the platform gives cut resistance in kilohms
    set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}
puts "corner_rc: slow and fast layer values set, [dict size $cut_ohms] cut layers from the technology LEF"
