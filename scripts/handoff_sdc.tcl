# constraints of one level, mode and corner with the clock references written out as numbers

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# design
source [file join [file dirname [info script]] handoff_common.tcl]
read_level

# committed constraints, on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] "\n"]
close $handle

# the registers that the port budgets count from
# The timer takes the reference register's late arrival for -max and its early arrival for
# -min. It adds that arrival to an input delay and takes it from an output delay.
set references {}
set notes {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock_name]} continue
  set words [at_mean_arrival $clock_name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "$clock_name has no built tree here: $words"
  }
  set clock [get_clocks $clock_name]
  set pin [lindex $words 3]
  set vertex [lindex [$pin vertices] 0]
  set edge [$clock time rise]
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || $path eq ""} {
      error "no $min_max arrival of $clock_name at [get_full_name $pin]"
    }
    set latency($min_max) [ns [expr {[$path arrival] - $edge}]]
  }
  dict set references $variable [list $clock_name $latency(min) $latency(max)]
  lappend notes "# $clock_name: mean insertion delay [format %.4f [mean_clock_arrival $clock_name]] ns at the registers" \
    "# $clock_name: budgets count from [get_full_name $pin]," \
    "#   reached $latency(min) ns early and $latency(max) ns late after the clock port"
}
if {[dict size $references] == 0} {
  error "$::env(HANDOFF_SDC) takes no clock reference from the built tree"
}

# the rewritten constraints
set output {}
foreach line $lines {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend output "# clocks of the built tree, with their references at the $corner corner" \
      "set_propagated_clock \[all_clocks\]" {*}$notes
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> variable]} continue
  foreach {variable reference} $references {
    lassign $reference clock_name early late
    set pattern "\\{\\*\\}\\\$$variable\\s+-(max|min)\\s+(\[0-9.\]+)"
    if {[regexp $pattern $line -> side budget]} {
      set arrival [expr {$side eq "max" ? $late : $early}]
      if {[regexp {^\s*set_output_delay} $line]} {
        set arrival [expr {-$arrival}]
      }
      set resolved [format "-clock %s -%s %.4f" $clock_name $side [expr {$budget + $arrival}]]
      regsub $pattern $line $resolved line
    }
    if {[string first "\$$variable" $line] >= 0} {
      error "cannot resolve the clock reference in: $line"
    }
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
    error "cannot resolve: $line"
  }
  lappend output $line
}
set handle [open $::env(HANDOFF_OUT) w]
puts $handle "# $::env(HANDOFF_TOP), $mode mode, $corner corner, written from [file tail $::env(HANDOFF_SDC)]"
puts $handle "# on the routed layout by scripts/handoff_sdc.tcl"
puts -nonewline $handle [join $output "\n"]
close $handle

# budgets of each port group, as read
# The timer's own dump of the constraints lists every port with its clock, side and
# reference; bits of a bus and ports with equal budgets are gathered into one row.
set dump [file rootname $::env(HANDOFF_BUDGETS)].dump.sdc
write_sdc -no_timestamp -digits 4 $dump
set handle [open $dump]
set budgets {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock\s+\[get_clocks\s+\{([^\}]+)\}\]\s+(.*)\[get_ports\s+\{([^\}]+)\}\]\s*$} \
          $line -> direction value clock_name options port]} continue
  set side [expr {[string match "*-max*" $options] ? "max" : ([string match "*-min*" $options] ? "min" : "both")}]
  set base [regsub {\[\d+\]$} [string map {\\ ""} $port] {}]
  dict set budgets [list $direction $clock_name $base] $side [format %.3f $value]
}
close $handle
set rows {}
dict for {key sides} $budgets {
  lassign $key direction clock_name base
  foreach side {min max} {
    if {![dict exists $sides $side]} {
      if {![dict exists $sides both]} {
        error "$base has no $side $direction delay"
      }
      dict set sides $side [dict get $sides both]
    }
  }
  dict lappend rows [list $direction $clock_name [dict get $sides min] [dict get $sides max]] $base
}
set handle [open $::env(HANDOFF_BUDGETS) w]
puts $handle [format "%-9s %-8s %8s %8s  %s" direction clock min_ns max_ns ports]
foreach key [lsort [dict keys $rows]] {
  lassign $key direction clock_name min max
  puts $handle [format "%-9s %-8s %8s %8s  %s" $direction $clock_name $min $max [join [lsort [dict get $rows $key]] " "]]
}
close $handle

# slack of every port's worst path, which the rewritten constraints must give again
write_port_slacks $::env(HANDOFF_PORTS)
