# Clock gate splitting

# Split a set of placed pins, each as {x y iterm}, in halves along the longer
# side until each part holds at most size pins within span database units of
# width plus height
proc split_by_location {pins size span} {
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]
}

# Give every clock gate that drives more than size registers one copy for each
# cluster of about size registers, placed at the cluster's centre, and size
# every gate to master. A gate over a wide bank otherwise hangs a deep subtree
# below one sink of the tree builder, which then delays every other register
# to match it. The copies share the gate's clock, enable and scan enable, so
# each register sees the same gated clock as before. Gates are taken in the
# order of their names, so that two runs give the same copies. Only gates
# whose names match one of the patterns are taken.
proc split_clock_gates {master size span_um {patterns *}} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $master]
  if {$gate_master eq "NULL"} {
    error "clocks: no cell $master"
  }
  set span [ord::microns_to_dbu $span_um]
  set gates [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set taken 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set taken 1 }
    }
    if {!$taken} continue
    set name
  }]]
  set copies 0
  foreach name $gates {
    set gate [$block findInst $name]
    $gate swapMaster $gate_master
    set gated [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {[llength $pins] <= $size} continue
    set clusters [split_by_location $pins $size $span]

    # Move the gate to its first cluster and copy it for each other one
    set index 0
    foreach cluster $clusters {
      set x [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 0}]] / [llength $cluster])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 1}]] / [llength $cluster])}]
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $gate_master ${name}_$index]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_part_$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach pin $cluster {
          [lindex $pin 2] disconnect
          [lindex $pin 2] connect $net
        }
        incr copies
      }
      $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
      $copy setPlacementStatus PLACED
      incr index
    }
    puts "clocks: $name drives [llength $pins] registers, split into [llength $clusters] gates"
  }
  puts "clocks: [llength $gates] clock gates on $master, $copies copies added"
  return $copies
}
