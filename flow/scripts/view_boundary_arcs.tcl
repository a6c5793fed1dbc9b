# Boundary arcs of the engine views

# Read the worst setup and hold slack of each data input, for each edge at the pin
proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      dict set slacks $name setup $edge [get_property $port slack_max_$edge]
      dict set slacks $name hold $edge [get_property $port slack_min_$edge]
    }
  }
  return $slacks
}

# Read the late and early latency of a register clock pin
proc clock_latency {pin} {
  sta::worst_slack_cmd max
  set latency [dict create]
  foreach side {max min} {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    if {[dict size $found] != 1} {
      error "view_boundary_arcs: [get_full_name $pin] has [dict size $found] clock arrivals, not one"
    }
    dict set latency $side [sta::time_sta_ui [lindex [dict values $found] 0]]
  }
  return $latency
}

# Read the earliest and latest arrival at each output after the rising clock edge
proc output_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp "^\\S+ \\S+ \\S+ $::clock_name \\^ " [$path tag]]} {
            continue
          }
          set time [sta::time_sta_ui [$path arrival]]
          if {![dict exists $arrivals $name $edge $side]} {
            dict set arrivals $name $edge $side $time
          } else {
            dict set arrivals $name $edge $side [tcl::mathfunc::$side $time [dict get $arrivals $name $edge $side]]
          }
        }
        $paths finish
      }
    }
  }
  return $arrivals
}

# The flow's views go to VIEWS_DIR, and the hand-off's view of one mode to VIEW_OUT
if {[info exists ::env(VIEW_OUT)]} {
  set liberty_file $::env(VIEW_OUT)
} else {
  set liberty_file $::env(VIEWS_DIR)/pcse_engine_$corner.lib
}
if {[llength [all_clocks]] != 1} {
  error "view_boundary_arcs: expected one clock, found [llength [all_clocks]]"
}
set clock_name [get_name [all_clocks]]
set period [get_property [all_clocks] period]
# Input slews of the check tables, up to the pins' slew limit
set slews {10 20 40 80 160 320}

# Find the register that the constraints picked for the port budgets
if {![info exists ::port_reference] || [llength $::port_reference] != 1} {
  error "view_boundary_arcs: the constraints picked no port reference register"
}
set reference $::port_reference
puts "view_boundary_arcs: input budgets count from [get_full_name $reference]"

# Time the ports without derates and with ideal input slews, as the model was written
set nominal_slacks [input_slacks]
set nominal_reference [clock_latency $reference]
set arrivals [output_arrivals]

# Apply the engine's own derates
# These are the flow constraints' values, which write_timing_model sets aside while it writes the model.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set derated_reference [clock_latency $reference]
set late_shift [expr {[dict get $derated_reference max] - [dict get $nominal_reference max]}]
set early_shift [expr {[dict get $derated_reference min] - [dict get $nominal_reference min]}]
puts [format "view_boundary_arcs: reference latency %+.2f ps late and %+.2f ps early with derates" $late_shift $early_shift]

# Work out each check's change at each input slew
# Every path from one input starts at the same budget and reference arrival, so the worst margin moves by the
# change in that input's worst slack, less the change in the reference register's own latency.
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  set derated_slacks [input_slacks]
  dict for {name checks} $nominal_slacks {
    foreach edge {rise fall} {
      set setup_nominal [dict get $checks setup $edge]
      set hold_nominal [dict get $checks hold $edge]
      if {abs($setup_nominal) >= 1e20 || abs($hold_nominal) >= 1e20} {
        continue
      }
      lappend changes($name,setup,$edge) \
        [expr {$setup_nominal - [dict get $derated_slacks $name setup $edge] - $late_shift}]
      lappend changes($name,hold,$edge) \
        [expr {$early_shift - ([dict get $derated_slacks $name hold $edge] - $hold_nominal)}]
    }
  }
  puts "view_boundary_arcs: timed the inputs at $slew ps of slew"
}

# Rewrite the Liberty
set channel [open $liberty_file]
set text [read $channel]
close $channel
set out {}
set pin ""
set direction ""
set check ""
set edge ""
set timing_lines {}
set depth 0
set rewritten 0
set doubled 0
set unmatched {}
set offsets(setup) {}
set offsets(hold) {}
set index [join [lmap slew $slews {format %.5f $slew}] ", "]
foreach line [split $text "\n"] {
  # Add the check table template after the kit's own
  if {[regexp {^\s*type \(} $line] && ![info exists template_added]} {
    lappend out "  lu_table_template(input_slew_check) {"
    lappend out "    variable_1 : constrained_pin_transition;"
    lappend out "    index_1(\"$index\");"
    lappend out "  }"
    set template_added 1
  }

  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
    set direction ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    switch $type {
      setup_rising { set check setup }
      hold_rising { set check hold }
      rising_edge - min_clock_tree_path - max_clock_tree_path { set check "" }
      default { error "view_boundary_arcs: pin $pin has a $type arc, which this script does not handle" }
    }
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge tail]} {
    if {$check ne ""} {
      set line "${indent}${edge}_constraint(input_slew_check)$tail"
    }
  } elseif {$check ne "" && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);} $line -> indent value]} {
    if {![info exists changes($pin,$check,$edge)]} {
      lappend unmatched "$pin $check $edge"
    } else {
      set nominal_slack [dict get $nominal_slacks $pin $check $edge]
      lappend offsets($check) [list [expr {$value + $nominal_slack}] "$pin $edge"]
      set values [lmap change $changes($pin,$check,$edge) {format %.5f [expr {$value + $change}]}]
      lappend out "${indent}index_1(\"$index\");"
      set line "${indent}values(\"[join $values ", "]\");"
      incr rewritten
    }
  }

  # Give each clock-to-output arc a twin with the earliest arrival, for the hold checks of the level above
  # The timer keeps one arc for each pair of pins, type and condition, and disables an arc without a condition
  # where a conditional one holds, so both carry a condition that is always true, written in two orders.
  if {$direction eq "output" && $depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
    set depth 1
    set timing_lines [list $line]
    continue
  }
  if {$depth > 0} {
    lappend timing_lines $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    if {[lsearch -regexp $timing_lines {timing_type : rising_edge;}] < 0} {
      lappend out {*}$timing_lines
    } else {
      foreach timing_line $timing_lines {
        lappend out $timing_line
        if {[regexp {^(\s*)timing_type : rising_edge;} $timing_line -> indent]} {
          lappend out "${indent}when : \"scan_en | !scan_en\";"
        }
      }
      if {![dict exists $arrivals $pin]} {
        error "view_boundary_arcs: output $pin has a clock-to-output arc but no timed arrival"
      }
      set table ""
      foreach timing_line $timing_lines {
        if {[regexp {^\s*cell_(rise|fall)\(} $timing_line -> table]} {
        } elseif {[regexp {^\s*\w+_transition\(} $timing_line]} {
          set table ""
        } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $timing_line -> indent list]} {
          set spread [expr {[dict get $arrivals $pin $table max] - [dict get $arrivals $pin $table min]}]
          if {$spread < -0.01} {
            error "view_boundary_arcs: output $pin $table has its earliest arrival after its latest"
          }
          set values [lmap value [split $list ,] {format %.5f [expr {[string trim $value] - $spread}]}]
          set timing_line "${indent}values(\"[join $values ,]\");"
        }
        lappend out $timing_line
        if {[regexp {^(\s*)timing_type : rising_edge;} $timing_line -> indent]} {
          lappend out "${indent}when : \"!scan_en | scan_en\";"
        }
      }
      incr doubled
    }
    set timing_lines {}
    continue
  }
  lappend out $line
}

# Read each input's own budget from the constraints as resolved
# The nominal slack counts the input delay, which the model's check value does not, so an input with a
# budget of its own (scan_en) moves its sum by the difference.
set resolved_sdc $liberty_file.budgets.sdc
write_sdc -no_timestamp $resolved_sdc
set channel [open $resolved_sdc]
set resolved [string map [list "\\\n" " "] [read $channel]]
close $channel
file delete $resolved_sdc
set budgets [dict create]
foreach line [split $resolved "\n"] {
  if {![regexp {^set_input_delay\s+([-0-9.]+)\s} $line -> delay]} {
    continue
  }
  if {![regexp {\[get_ports \{([^\}]*)\}\]} $line -> ports]} {
    error "view_boundary_arcs: no port in the resolved line: $line"
  }
  foreach side {max min} {
    if {[string first "-$side" $line] >= 0 || ([string first "-max" $line] < 0 && [string first "-min" $line] < 0)} {
      foreach port $ports {
        dict set budgets $port $side $delay
      }
    }
  }
}

# Check the rewrite
# The written value plus the nominal slack and the input's own budget is the same for every input, but for
# whole clock periods of a multicycle path, when the model and this script time the same worst paths.
foreach check {setup hold} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set sign [expr {$check eq "setup" ? 1 : -1}]
  set corrected {}
  foreach entry $offsets($check) {
    lassign $entry offset label
    set port [lindex $label 0]
    if {![dict exists $budgets $port $side]} {
      error "view_boundary_arcs: no $side input delay for $port in the resolved constraints"
    }
    lappend corrected [list [expr {$offset + $sign * [dict get $budgets $port $side]}] $label]
  }
  set sorted [lsort -real -index 0 $corrected]
  set base [lindex $sorted 0 0]
  foreach entry $sorted {
    lassign $entry offset label
    set cycles [expr {round(($offset - $base) / $period)}]
    if {abs($offset - $base - $cycles * $period) > 0.05} {
      error "view_boundary_arcs: the $check value of $label is [format %.2f [expr {$offset - $base}]] ps off the model's"
    }
  }
  puts [format "view_boundary_arcs: %d %s values agree with the model to 0.05 ps" [llength $sorted] $check]
}
if {[llength $unmatched] > 0} {
  error "view_boundary_arcs: [llength $unmatched] check values have no timed input, first [lindex $unmatched 0]"
}
if {$rewritten == 0 || $doubled == 0 || ![info exists template_added]} {
  error "view_boundary_arcs: $liberty_file has $rewritten checks and $doubled clock-to-output arcs to rewrite"
}
set channel [open $liberty_file w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "view_boundary_arcs: $liberty_file, $rewritten checks as derated tables over input slew, $doubled outputs with an earliest-arrival arc"
