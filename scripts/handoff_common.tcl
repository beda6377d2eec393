# a routed level with its parasitics at one corner
proc read_level {} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  read_spef $::env(HANDOFF_SPEF)
}

# worst setup and hold slack of the paths from each input and to each output

proc port_slack {direction port min_max} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

proc write_port_slacks {file} {
  set handle [open $file w]
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    puts $handle [format "%s %s %s %s" [get_full_name $port] $direction [port_slack $direction $port max] \
      [port_slack $direction $port min]]
  }
  close $handle
}
