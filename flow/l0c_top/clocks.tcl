# reg_clk balanced to clk, then the repair that follows every tree

source $::env(L0C_ARRIVALS_TCL)

# The partitions' insertion delay makes the clk tree far longer than the reg_clk tree, which the
# tree builder sizes on its own. Delay cells at the reg_clk port bring its registers level with the
# top's clk registers at the slow corner, to within half a cell.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_arrival clk slow]
set port_net [get_nets -of_objects [get_ports reg_clk]]
set step 0.0
for {set cells 0} {$cells < $::env(L0C_CLOCK_DELAY_LIMIT)} {incr cells} {
  set gap [expr {$target - [mean_arrival reg_clk slow]}]
  if {$gap <= $step / 2} break
  set before $gap
  insert_buffer -net $port_net -buffer_cell $::env(L0C_CLOCK_DELAY_CELL) \
    -buffer_name reg_clk_delay -net_name reg_clk_delayed
  estimate_parasitics -placement
  set step [expr {$before - ($target - [mean_arrival reg_clk slow])}]
}
foreach scene {slow fast} {
  puts [format "clocks: %s clk %.3f ns, reg_clk %.3f ns, after %d delay cells" $scene \
          [mean_arrival clk $scene] [mean_arrival reg_clk $scene] $cells]
}

# arrival at the partitions' clock pins, whose views add their own insertion delay
foreach inst [get_cells -filter "ref_name == $::env(L0C_PARTITION)" *] {
  set pin [get_pins [get_full_name $inst]/clk]
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  puts [format "clocks: %s clk pin %.3f ns" [get_full_name $inst] [expr {($early + $late) / 2}]]
}

source $::env(L0C_CTS_REPAIR_TCL)
