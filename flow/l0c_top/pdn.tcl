# supplies, the SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the top's rows, under a TopMetal1 and TopMetal2 mesh whose edge straps are the supply pins.
# The core stops a row short of the south and north edges, so the mesh runs out to the die's edges.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

set partition_cells {}
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $::env(L0C_PARTITION)} {
    lappend partition_cells $name
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_cells $name
  }
}

# the partitions' TopMetal1 pins join the mesh from TopMetal2
define_pdn_grid -name partition -macro -cells [lsort -unique $partition_cells] -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Metal5 across the packet-buffer SRAMs' upright Metal4 supply bands, VDD and VDDARRAY alike
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
