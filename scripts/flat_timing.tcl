# flat timing of the top with its partitions linked in, one mode and corner a session

set partitions $::env(FLAT_PARTITIONS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_REPORT).part w]

proc line {args} {
  puts $::report [join $args " "]
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_QUAD_DIR)/netlist.v
read_verilog $::env(FLAT_TOP_DIR)/netlist.v
link_design $::env(FLAT_TOP)

# parasitics, the partition's for each copy
read_spef $::env(FLAT_TOP_DIR)/$corner.spef
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_QUAD_DIR)/$corner.spef
}
set top_source [string trim [read [open $::env(FLAT_TOP_DIR)/source]]]
set quad_source [string trim [read [open $::env(FLAT_QUAD_DIR)/source]]]
set parasitics [lindex $top_source 0]
if {[lindex $quad_source 0] ne $parasitics} {
  error "the levels' parasitics differ: $top_source, $quad_source"
}

# Nets that drive nothing (unread inputs, unused SRAM read ports) carry no parasitics and
# are left out of the count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [lrange [split $text "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}

# constraints
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

line flat $::env(FLAT_TOP) mode $mode corner $corner parasitics $parasitics clocks $::env(FLAT_CLOCKS)
line source top $top_source
line source partition $quad_source
line annotation unannotated [llength $unannotated] [lrange $unannotated 0 9]

# whole design
# Path ends are read before any other search command, which would free them.
foreach {check min_max} {setup max hold min} {
  set violations [llength [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]
  set ends [find_timing_paths -path_delay $min_max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set rows [lmap path_end $ends {
    set path [$path_end path]
    list [$path_end slack] [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]
  }]
  line $check worst [format %.4f [worst_slack -$min_max]] tns [format %.4f [total_negative_slack -$min_max]] \
    violations $violations
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    line endpoint $check [ns [lindex $row 0]] [lindex $row 1] [lindex $row 2]
  }
}

# the side of the boundary that a pin lies on
proc side {pin} {
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

# the clock pin of the register that a path starts or ends at, if it is a register
proc register_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# mean of the early and late arrival of the rising clock edge at a register's clock pin
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set total 0.0
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    set total [expr {$total + [$path arrival]}]
  }
  return [expr {$total / 2}]
}

# paths that cross the partition boundary
set boundary [get_pins -quiet [lmap instance $partitions { string cat $instance "/*" }]]
line boundary pins [llength $boundary]
set pairs {}
foreach {check min_max} {setup max hold min} {
  set ends [find_timing_paths -path_delay $min_max -through $boundary -group_path_count 100000 \
    -endpoint_path_count 4 -unique_paths_to_endpoint]
  set rows {}
  foreach path_end $ends {
    set path [$path_end path]
    set end_pin [$path pin]
    set start_pin [[$path start_path] pin]
    set slack [$path_end slack]
    lappend rows [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
    set launch [register_clock_pin $start_pin]
    set capture [register_clock_pin $end_pin]
    if {$launch ne "" && $capture ne ""} {
      dict set pairs [list [get_full_name $launch] [get_full_name $capture]] [list $launch $capture]
    }
  }
  set rows [lsort -real -index 0 $rows]
  set violations 0
  foreach row $rows {
    if {[lindex $row 0] < 0} {
      incr violations
    }
  }
  set worst [expr {[llength $rows] ? [ns [lindex $rows 0 0]] : "none"}]
  line boundary $check paths [llength $rows] worst $worst violations $violations
  foreach row [lrange $rows 0 9] {
    line path $check [ns [lindex $row 0]] [lindex $row 1] [lindex $row 2]
  }
}

# skew between registers that exchange data across the boundary
set skews {}
dict for {names pins} $pairs {
  lassign $pins launch capture
  set launch_at [clock_arrival $launch]
  set capture_at [clock_arrival $capture]
  if {$launch_at eq "" || $capture_at eq ""} {
    error "no clock arrival at [get_full_name $launch] or [get_full_name $capture]"
  }
  lappend skews [list [expr {$launch_at - $capture_at}] {*}$names]
}
set skews [lsort -real -decreasing -index 0 [lmap row $skews { linsert $row 0 [expr {abs([lindex $row 0])}] }]]
line skew pairs [llength $skews] worst [expr {[llength $skews] ? [ns [lindex $skews 0 1]] : "none"}]
foreach row [lrange $skews 0 9] {
  line pair [ns [lindex $row 1]] [lindex $row 2] [lindex $row 3]
}

# insertion delay of each clock at the top's own registers and in each partition
set arrivals {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set at [clock_arrival $pin]
    if {$at ne ""} {
      dict lappend arrivals [list [get_name $clock] [side $pin]] $at
    }
  }
}
dict for {key values} $arrivals {
  set sum [tcl::mathop::+ {*}$values]
  line insertion {*}$key registers [llength $values] min [ns [tcl::mathfunc::min {*}$values]] \
    mean [ns [expr {$sum / [llength $values]}]] max [ns [tcl::mathfunc::max {*}$values]]
}

line end
close $report
file rename -force $::env(FLAT_REPORT).part $::env(FLAT_REPORT)
