# Timing and slew ECO on the routed database
#
# Reads the routed and filled database with the flow's constraints and its own extraction of the routed
# wires, and mends what the flow's estimates let through:
#   - slew: each pin over the kit's limit less ECO_SLEW_MARGIN percent gets a buffer (ECO_SLEW_BUFFER)
#     between it and its driver, beside the driver when the driver is weak, halfway between the driver and
#     the pins otherwise, which splits a long wire;
#   - hold: each endpoint whose hold slack is under ECO_HOLD_MARGIN ps gets delay buffers (ECO_HOLD_BUFFER)
#     at its pin, one at a time, while its setup slack stays over twice that margin.
# Setup is left to the flow's repairs. New cells are legalized with every other cell locked, the global
# router gives the nets whose pins changed new guides, and the detailed router routes every signal net
# again from its guides: with only the changed nets' wires taken out, it read 398,540 violations a third of
# the way through its first pass on the engine. When nothing misses, the database passes through
# unchanged. A miss that the ECO leaves is reported, for sign-off to judge. With ECO_MODE = report, the
# stage reports the misses and passes the database through.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_FLOW_SDC)
set_propagated_clock [all_clocks]

set slew_margin [expr {$::env(ECO_SLEW_MARGIN) / 100.0}]
set hold_margin $::env(ECO_HOLD_MARGIN)
set report_dir $::env(REPORTS_DIR)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
proc extract_and_read {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
}
extract_and_read

# Worst slacks over both corners, in ps
proc report_slacks {when} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps" $when $setup $hold]
  return [list $setup $hold]
}

# Pins whose slew is over the kit's limit less the margin: {pin slew limit}
# The report lists each pin once with its worst corner. A line that does not parse stops the stage.
proc slew_misses {margin file} {
  report_check_types -max_slew -violators -no_line_splits > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set misses {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin |-+$|Scene|Corner)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> pin limit slew slack]} {
      error "eco: cannot read the slew report line '$line'"
    }
    lappend misses [list $pin $slew $limit]
  }
  return $misses
}

# Endpoints with hold slack under the margin: {pin slack}
proc hold_misses {margin} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$margin}] -group_path_count 100000 \
                      -endpoint_path_count 1] {
    lappend misses [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  return $misses
}

# Setup slack at a pin, in ps
proc setup_slack {pin} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

proc hold_slack {pin} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

lassign [report_slacks "routed database"] setup hold

# Read the misses with the kit's 320 ps limit tightened by the margin, then give the limit back; the lower
# of the Liberty's and the constraints' limits binds
set kit_slew_limit [sta::time_sta_ui 320e-12]
set_max_transition [expr {$kit_slew_limit * (1.0 - $slew_margin)}] [current_design]
set slews [slew_misses $slew_margin $report_dir/eco_slew_before.rpt]
set_max_transition [expr {10 * $kit_slew_limit}] [current_design]
set holds [hold_misses $hold_margin]
puts "eco: [llength $slews] pins within [expr {$::env(ECO_SLEW_MARGIN)}]% of the slew limit or over it, [llength $holds] endpoints with hold slack under $hold_margin ps"
foreach item [lrange $slews 0 19] {
  puts "eco:   slew [lindex $item 0] [lindex $item 1]"
}
foreach item [lrange $holds 0 19] {
  puts "eco:   hold [lindex $item 0] [format %.1f [lindex $item 1]]"
}
# A level whose ECO_MODE is report leaves its misses to sign-off
if {$::env(ECO_MODE) eq "report"} {
  puts "eco: ECO_MODE is report: [llength $slews] slew and [llength $holds] hold misses left, the database passes through unchanged"
  exit
} elseif {$::env(ECO_MODE) ne "mend"} {
  error "eco: ECO_MODE is '$::env(ECO_MODE)', not mend or report"
}
if {[llength $slews] == 0 && [llength $holds] == 0} {
  puts "eco: nothing to mend, the database passes through unchanged"
  exit
}

# Lock every placed cell, so that only the new ones move
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

set touched [dict create]
proc touch {net_name} {
  upvar #0 touched touched
  set net [sta::sta_to_db_net [get_nets $net_name]]
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net $net_name in the database"
  }
  dict set touched $net_name $net
}
# insert_buffer may append a number to the names that it is given, and puts the buffer in the module of its
# loads: find the new buffer by its prefix at any level, note its output net, and put it in the group of an
# exclusive region that holds its location (the top's channel and margins admit repeaters only), so that the
# legalizer keeps it there
proc touch_output {prefix} {
  set cells [get_cells -quiet -hierarchical *${prefix}*]
  if {[llength $cells] != 1} {
    error "eco: expected one new buffer named $prefix, found [llength $cells]"
  }
  foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    touch [get_full_name [get_nets -of_objects $pin]]
  }
  set inst [sta::sta_to_db_inst $cells]
  lassign [$inst getLocation] x y
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}
proc inst_center {inst_name} {
  set box [[sta::sta_to_db_inst [get_cells $inst_name]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set eco_count 0

# Slew: one buffer per net, for all of its pins over the margin
set by_net [dict create]
foreach item $slews {
  set pin [get_pins -quiet [lindex $item 0]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict lappend by_net [get_full_name $net] [get_full_name $pin]
}
dict for {net_name pins} $by_net {
  set net [get_nets $net_name]
  set driver ""
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver $candidate
  }
  if {$driver eq ""} {
    puts "eco: $net_name has no driving pin, left as it is"
    continue
  }
  set driver_inst [get_full_name [get_cells -of_objects $driver]]
  set driver_cell [get_property [get_cells $driver_inst] ref_name]
  touch $net_name
  incr eco_count
  set name eco_slew_${eco_count}_b
  if {[regexp {x(1|2|3)(_|p|f)} $driver_cell]} {
    # A weak driver: the buffer takes every load, beside the driver
    insert_buffer -net $net_name -buffer_cell $::env(ECO_SLEW_BUFFER) -location [inst_center $driver_inst] \
      -buffer_name $name -net_name ${name}_net
  } else {
    # A strong driver at the end of a long wire: the buffer takes the pins over the margin, halfway between
    # the driver and their centre, so that it splits the wire
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [inst_center [get_full_name [get_cells -of_objects [get_pins $pin]]]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set n [llength $pins]
    lassign [inst_center $driver_inst] driver_x driver_y
    set x [expr {($driver_x + $sum_x / $n) / 2}]
    set y [expr {($driver_y + $sum_y / $n) / 2}]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(ECO_SLEW_BUFFER) \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }
  touch_output $name
  puts "eco: $name on $net_name ([llength $pins] pins over the margin, driver $driver_inst $driver_cell)"
}

# Hold: delay buffers at each endpoint pin, while setup keeps its margin
# The new nets carry no parasitics until they are routed; the routed ones keep their extraction.
foreach item $holds {
  lassign $item pin slack
  set pin_obj [get_pins -quiet $pin]
  if {$pin_obj eq ""} {
    puts "eco: hold endpoint $pin is a port, left as it is"
    continue
  }
  for {set step 0} {$step < 4} {incr step} {
    set slack [hold_slack $pin]
    if {$slack >= $hold_margin} {
      break
    }
    if {[setup_slack $pin] < 2 * $hold_margin} {
      puts [format "eco: %s keeps hold %.1f ps, its setup slack leaves no room" $pin $slack]
      break
    }
    set net_name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    touch $net_name
    incr eco_count
    set name eco_hold_${eco_count}_b
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(ECO_HOLD_BUFFER) \
      -location [inst_center [get_full_name [get_cells -of_objects [get_pins $pin]]]] \
      -buffer_name $name -net_name ${name}_net
    touch_output $name
  }
}

# Legalize the new cells alone, then free the others
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again: new guides for the nets whose pins changed, then every signal net afresh from its guides
puts "eco: $eco_count buffers added, [dict size $touched] nets with new pins"
global_route -end_incremental
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: $cleared signal nets cleared for the detailed router"

set route_args {}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1 {*}$route_args

# Fill and connect again, and write the database before the extraction, which drops the router's patches
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Read the result; a miss left is reported for sign-off to judge
extract_and_read
lassign [report_slacks "after the ECO"] setup hold
set slews_after [slew_misses 0 $report_dir/eco_slew_after.rpt]
puts "eco: [llength $slews_after] pins over the slew limit after the ECO"
if {$hold < 0 || [llength $slews_after] > 0} {
  puts "eco: MISS left after the ECO: worst hold [format %.1f $hold] ps, [llength $slews_after] pins over the slew limit"
}
