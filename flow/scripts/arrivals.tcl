# clock arrivals at one corner, for the clock hooks

# mean arrival of the rising edge at a clock's own registers
proc mean_arrival {clock scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 940 "no register of $clock has a clock arrival"
  }
  return [expr {$total / $count}]
}

# arrival of a clock's rising edge as a rising edge at a pin, or nothing where it arrives inverted
proc rising_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
