# trunk nets of the clock tree on the upper layers
set_routing_layers -clock $::env(L0C_CLOCK_LAYERS)

# SRAM clock pins off the net, so that the tree is built for the registers alone and the SRAMs
# are tapped ahead of them afterwards
set ::l0c_early_pins {}
if {[info exists ::env(L0C_EARLY_CLOCK_MASTERS)]} {
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[lsearch -exact $::env(L0C_EARLY_CLOCK_MASTERS) [get_property $inst ref_name]] < 0} continue
    set iterm [sta::sta_to_db_pin $pin]
    lappend ::l0c_early_pins $iterm
    $iterm disconnect
  }
  puts "clocks: [llength $::l0c_early_pins] SRAM clock pins taken off the tree"
}
