# the written constraints alone on the routed level, against the port slacks of the committed ones

source [file join [file dirname [info script]] handoff_common.tcl]
read_level
read_sdc $::env(HANDOFF_OUT)

set checked [file rootname $::env(HANDOFF_PORTS)].checked
write_port_slacks $checked

# every port with the same worst slack, to a tenth of a picosecond and the rounding of the
# written numbers
proc table {file} {
  set handle [open $file]
  set rows {}
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set rows [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $rows
}
set expected [table $::env(HANDOFF_PORTS)]
set found [table $checked]
set faults 0
dict for {port row} $expected {
  if {![dict exists $found $port]} {
    puts "handoff: $port missing"
    incr faults
    continue
  }
  foreach want [lrange $row 1 end] have [lrange [dict get $found $port] 1 end] {
    if {($want eq "none") != ($have eq "none") || ($want ne "none" && abs($want - $have) > 0.0002)} {
      puts "handoff: $port slack $have, with the committed constraints $want"
      incr faults
      break
    }
  }
}
if {[dict size $found] != [dict size $expected]} {
  puts "handoff: [dict size $found] ports against [dict size $expected]"
  incr faults
}
puts "handoff: [dict size $expected] ports compared, $faults differ"
if {$faults > 0} {
  exit 1
}
