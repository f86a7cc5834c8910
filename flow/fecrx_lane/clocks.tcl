# Lane partition clock measures

# Latest arrivals in ps of one clock's rising edge at clock pins, at one corner
proc clock_arrivals {pins clock corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set worst {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
      if {$path_corner ne $corner || $path_clock ne $clock} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$worst eq "" || $time > $worst} { set worst $time }
    }
    $paths finish
    if {$worst ne ""} { lappend arrivals $worst }
  }
  return $arrivals
}

# Print insertion and spread of a clock at a set of registers, at both corners
proc report_insertion {label clock pins} {
  foreach corner {slow fast} {
    set arrivals [clock_arrivals $pins $clock $corner]
    if {[llength $arrivals] == 0} {
      error "clocks: $label has no propagated $clock arrival at the $corner corner"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clocks: %s %s %s insertion %.1f ps, earliest %.1f ps, mean %.1f ps, skew %.1f ps, %d registers" \
      $label $clock $corner $high $low $mean [expr {$high - $low}] [llength $arrivals]]
  }
}
