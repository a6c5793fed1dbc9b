# Clock insertion and skew across the hierarchy

if {![info exists ::flat_loaded]} {
  source [file join [file dirname [info script]] load.tcl]
}

# Find the clock edge that a sink acts on
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

set insertion_limit [setting FLAT_INSERTION_LIMIT_PS]
set skew_limit [setting FLAT_SKEW_LIMIT_PS]
set listed [setting FLAT_SINKS]
set tree_start [clock seconds]
set status pass
puts "clock: insertion and skew, mode $mode at the $corner corner"

# Check the mode's corner pin clocks against the SDC
set expected [dict get {func {clk} shift {scan_clk0 scan_clk1 scan_clk2 scan_clk3} capture {scan_clk0}} $mode]
set defined [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$defined ne [lsort $expected]} {
  set status fail
  puts "clock: FAIL the SDC of $mode defines {$defined}, and the corner pins of that mode are {$expected}"
}

# Stop on ideal clocks
if {$clocks ne "propagated"} {
  puts "clock: FAIL clocks are ideal in this run, so there is no tree to measure"
  puts "RESULT clock_tree mode=$mode corner=$corner parasitics=$parasitics unclocked=none status=fail"
  return
}

# Read the late arrival at every register and SRAM clock pin
# The arrival path's tag names its clock and source edge, and the insertion delay is the late arrival less
# the time of that edge, with the SDC's late derate applied along the tree. A worst slack query brings every
# arrival up to date first.
worst_slack -max
set sink_total 0
set spare_sinks 0
set unclocked {}
foreach clock_name $expected {
  set sinks($clock_name) {}
}
foreach pin [all_registers -clock_pins] {
  # Skip the spare flops, whose clock pins stay tied until a metal change uses them
  if {[regexp {(^|/)spare_[a-z]+[0-9]+_} [get_full_name $pin]]} {
    incr spare_sinks
    continue
  }
  incr sink_total
  set pin_name [get_full_name $pin]
  set edge [active_edge $pin]
  if {$edge eq ""} {
    lappend unclocked $pin_name
    continue
  }
  set arrivals [dict create]
  set seen 0
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    incr seen
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock_name mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set insertion [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock_name] time $source_edge]}]]
    if {![dict exists $arrivals $clock_name] || $insertion > [dict get $arrivals $clock_name]} {
      dict set arrivals $clock_name $insertion
    }
  }
  $paths finish
  if {[dict size $arrivals] == 0} {
    if {$seen > 0} {
      error "clock: cannot read the clock of the $seen arrivals at $pin_name"
    }
    lappend unclocked $pin_name
    continue
  }
  dict for {clock_name insertion} $arrivals {
    if {[info exists sinks($clock_name)]} {
      lappend sinks($clock_name) [list $insertion $pin_name]
    }
  }
}
puts "clock: $sink_total register and SRAM clock pins, $spare_sinks spare flops with tied clocks left out"

# Stop on sinks without a propagated clock
if {[llength $unclocked] > 0} {
  set status fail
  puts "clock: FAIL [llength $unclocked] sinks have no propagated clock arrival, first:"
  foreach pin_name [lrange $unclocked 0 [expr {$listed - 1}]] {
    puts "  $pin_name"
  }
}

# Hold each clock to the insertion and skew limits
foreach clock_name $expected {
  if {[llength $sinks($clock_name)] == 0} {
    set status fail
    puts "clock: FAIL $clock_name reaches no sink in mode $mode"
    puts "RESULT insertion mode=$mode corner=$corner clock=$clock_name sinks=0 latest_ps=none limit_ps=$insertion_limit status=fail"
    puts "RESULT skew mode=$mode corner=$corner clock=$clock_name earliest_ps=none skew_ps=none limit_ps=$skew_limit status=fail"
    continue
  }
  set ordered [lsort -real -index 0 $sinks($clock_name)]
  set earliest [lindex $ordered 0 0]
  set latest [lindex $ordered end 0]
  set skew [expr {$latest - $earliest}]
  set insertion_status [expr {$latest <= $insertion_limit ? "pass" : "fail"}]
  set skew_status [expr {$skew <= $skew_limit ? "pass" : "fail"}]
  if {$insertion_status eq "fail" || $skew_status eq "fail"} {
    set status fail
  }
  puts [format "clock: %s, mode %s, %s corner, %d sinks: insertion %.1f ps against the limit of %s ps, %s" \
    $clock_name $mode $corner [llength $ordered] $latest $insertion_limit [string toupper $insertion_status]]
  puts [format "clock: %s, mode %s, %s corner: skew %.1f ps (%.1f to %.1f) against the limit of %s ps across the hierarchy, %s" \
    $clock_name $mode $corner $skew $earliest $latest $skew_limit [string toupper $skew_status]]

  # Show the spread of each level
  foreach entry $ordered {
    lassign $entry insertion pin_name
    lappend by_level([level_of $pin_name]) $insertion
  }
  foreach level [lsort [array names by_level]] {
    set values $by_level($level)
    puts [format "  %-9s %6d sinks  earliest %7.1f ps  latest %7.1f ps" $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  array unset by_level

  # List the latest and the earliest sinks
  puts "  latest sinks, held to the insertion limit of $insertion_limit ps:"
  foreach entry [lrange [lreverse $ordered] 0 [expr {$listed - 1}]] {
    puts [format "    %7.1f ps  %s" {*}$entry]
  }
  puts "  earliest sinks, which set the skew with the latest against $skew_limit ps:"
  foreach entry [lrange $ordered 0 [expr {$listed - 1}]] {
    puts [format "    %7.1f ps  %s" {*}$entry]
  }
  # Write the clock path of the latest engine 2 register, stage by stage, for the plan's budget table
  foreach entry [lreverse $ordered] {
    lassign $entry insertion pin_name
    set cell [get_property [get_cells -of_objects [get_pins $pin_name]] ref_name]
    if {[string match "u_engine2/*" $pin_name] && [regexp {^(SDF|DFF)} $cell]} {
      report_checks -from [get_pins $pin_name] -path_delay max -format full_clock_expanded -digits 1 \
        > $::env(FLAT_DIR)/clock_path_$clock_name.rpt
      puts [format "  clock path of %s (%.1f ps) in %s" $pin_name $insertion $::env(FLAT_DIR)/clock_path_$clock_name.rpt]
      break
    }
  }

  puts [format "RESULT insertion mode=%s corner=%s clock=%s sinks=%d latest_ps=%.1f limit_ps=%s status=%s" \
    $mode $corner $clock_name [llength $ordered] $latest $insertion_limit $insertion_status]
  puts [format "RESULT skew mode=%s corner=%s clock=%s earliest_ps=%.1f skew_ps=%.1f limit_ps=%s status=%s" \
    $mode $corner $clock_name $earliest $skew $skew_limit $skew_status]
}

puts "clock: mode $mode, $corner corner [string toupper $status] in [expr {[clock seconds] - $tree_start}] s"
puts "RESULT clock_tree mode=$mode corner=$corner parasitics=$parasitics unclocked=[llength $unclocked] status=$status"
