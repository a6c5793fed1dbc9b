# Top target check

source [file join [file dirname [info script]] .. scripts target_checks.tcl]

# Judge the final layout unless the floorplan check asks for placement
if {![info exists check_stage]} {
  set check_stage final
}

set channel_limit 12.0
set lane_minimum 15.0
set margin_range {3.0 6.0}
set pin_window 30.0
set corner_window 20.0
set top_layer M7
set supply_layer M9
set legal_orients {R0 MX MY R180}
set slvt_limit 32.0
set chain_limit 500
set balance_limit 10.0
set spare_margin 10.0

set block [load_database pcse_top $check_stage]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set middle_x [expr {($die_x0 + $die_x1) / 2}]
set middle_y [expr {($die_y0 + $die_y1) / 2}]

# Collect the macros by master, with their boxes in um
set engines {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {pcse_engine fakeram7_64x256}} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {$master eq "pcse_engine"} {
    lappend engines $entry
  } else {
    lappend srams $entry
  }
}
report_check macro-count [expr {[llength $engines] == 4 && [llength $srams] == 3}] \
  "[llength $engines] engines, [llength $srams] queue SRAMs"
if {[llength $engines] != 4} {
  puts "check_targets: the remaining checks need four engines"
  finish_check
}

# Engines: each in its own quadrant, turned so that its pin edge faces the spine
set expected {
  u_engine0 {west north R0}
  u_engine1 {east north MY}
  u_engine2 {west south MX}
  u_engine3 {east south R180}
}
foreach engine $engines {
  lassign $engine name orient x0 y0 x1 y1
  set side [expr {($x0 + $x1) / 2 < $middle_x ? "west" : "east"}]
  set row [expr {($y0 + $y1) / 2 > $middle_y ? "north" : "south"}]
  if {![dict exists $expected $name]} {
    report_check engine-name 0 "$name is no engine position"
    continue
  }
  lassign [dict get $expected $name] want_side want_row want_orient
  report_check engine-place [expr {$side eq $want_side && $row eq $want_row && $orient eq $want_orient}] \
    "$name $row$side $orient (expected $want_row$want_side $want_orient)"

  set side_margin [expr {$side eq "west" ? $x0 - $die_x0 : $die_x1 - $x1}]
  set row_margin [expr {$row eq "south" ? $y0 - $die_y0 : $die_y1 - $y1}]
  lassign $margin_range low high
  report_check edge-margin [expr {min($side_margin, $row_margin) >= $low && max($side_margin, $row_margin) <= $high}] \
    [format "%s %.2f um to the side, %.2f um to the end (%.0f to %.0f um)" $name $side_margin $row_margin $low $high]
}

# Spine and channel from the engine boxes
set spine_x0 -1e9
set spine_x1 1e9
set channel_y0 -1e9
set channel_y1 1e9
set channel_x0 1e9
set channel_x1 -1e9
foreach engine $engines {
  lassign $engine name orient x0 y0 x1 y1
  set channel_x0 [expr {min($channel_x0, $x0)}]
  set channel_x1 [expr {max($channel_x1, $x1)}]
  if {($x0 + $x1) / 2 < $middle_x} {
    set spine_x0 [expr {max($spine_x0, $x1)}]
  } else {
    set spine_x1 [expr {min($spine_x1, $x0)}]
  }
  if {($y0 + $y1) / 2 < $middle_y} {
    set channel_y0 [expr {max($channel_y0, $y1)}]
  } else {
    set channel_y1 [expr {min($channel_y1, $y0)}]
  }
}
set channel [expr {$channel_y1 - $channel_y0}]
report_check channel-width [expr {$channel > 0 && $channel <= $channel_limit}] \
  [format "%.3f um between the engine rows (at most %.0f um)" $channel $channel_limit]

# Channel contents, between the engines and not in the margins: the flow's repeaters, taps and fill
# A buffer or inverter of the synthesized netlist, named _N_ or with a $ by Yosys, is logic of the
# netlist and counts against the channel like any other gate.
set strangers {}
set netlist_repeaters 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y <= $channel_y0 || $y >= $channel_y1 || $x <= $channel_x0 || $x >= $channel_x1 \
    || ($x > $spine_x0 && $x < $spine_x1)} {
    continue
  }
  set master_name [$master getName]
  if {[is_physical $master_name]} {
    continue
  }
  set from_netlist [regexp {(^|[/.])_[0-9]+_$|\$} [$inst getName]]
  if {[is_repeater $master_name] && !$from_netlist} {
    continue
  }
  if {[is_repeater $master_name]} {
    incr netlist_repeaters
  }
  lappend strangers [$inst getName]
}
report_check channel-cells [expr {[llength $strangers] == 0}] \
  "[llength $strangers] logic cells in the channel, $netlist_repeaters of them netlist buffers or inverters [lrange $strangers 0 2]"

# Queue SRAMs: no quarter turn, one column in the spine, pins facing a logic lane
set columns {}
foreach sram $srams {
  lassign $sram name orient x0 y0 x1 y1
  report_check sram-orient [expr {$orient in $legal_orients}] "$name $orient"
  report_check sram-in-spine [expr {$x0 >= $spine_x0 && $x1 <= $spine_x1}] \
    [format "%s from %.2f to %.2f um, spine %.2f to %.2f um" $name $x0 $x1 $spine_x0 $spine_x1]
  set pin_edge [expr {$orient in {R0 MX} ? "west" : "east"}]
  set lane [expr {$pin_edge eq "west" ? $x0 - $spine_x0 : $spine_x1 - $x1}]
  report_check sram-lane [expr {$lane >= $lane_minimum}] \
    [format "%s pins face %s onto %.2f um of spine (at least %.0f um)" $name $pin_edge $lane $lane_minimum]
  if {[format %.3f $x0] ni $columns} {
    lappend columns [format %.3f $x0]
  }
}
report_check sram-column [expr {[llength $columns] == 1}] "SRAMs stand at x = $columns um"

# Pins: sides and places
set channel_middle [expr {($channel_y0 + $channel_y1) / 2}]
set misplaced(west) {}
set misplaced(east) {}
set misplaced(corner) {}
set counted(west) 0
set counted(east) 0
set counted(corner) 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced(corner) $name
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set y [expr {($y0 + $y1) / 2}]
  if {[string match loc_* $name] || [string match din_* $name]} {
    incr counted(west)
    if {$x0 != $die_x0 || abs($y - $channel_middle) > $pin_window} {
      lappend misplaced(west) $name
    }
  } elseif {[string match dout_* $name]} {
    incr counted(east)
    if {$x1 != $die_x1 || abs($y - $channel_middle) > $pin_window} {
      lappend misplaced(east) $name
    }
  } else {
    incr counted(corner)
    set on_edge [expr {$x0 == $die_x0 || $y0 == $die_y0}]
    if {!$on_edge || $x1 - $die_x0 > $corner_window || $y1 - $die_y0 > $corner_window} {
      lappend misplaced(corner) $name
    }
  }
}
report_check pins-west [expr {[llength $misplaced(west)] == 0 && $counted(west) > 0}] \
  "$counted(west) loc_ and din_ pins, [llength $misplaced(west)] off the west edge within $pin_window um of the channel [lrange $misplaced(west) 0 2]"
report_check pins-east [expr {[llength $misplaced(east)] == 0 && $counted(east) > 0}] \
  "$counted(east) dout_ pins, [llength $misplaced(east)] off the east edge within $pin_window um of the channel [lrange $misplaced(east) 0 2]"
report_check pins-corner [expr {[llength $misplaced(corner)] == 0 && $counted(corner) > 0}] \
  "$counted(corner) clock, reset and test pins, [llength $misplaced(corner)] beyond $corner_window um of the southwest corner [lrange $misplaced(corner) 0 2]"

# Cells and SLVT share of the top's own logic
check_cells $block pcse_top {pcse_engine fakeram7_64x256} $slvt_limit

# Scan ports: NP chains of each engine, then the top's own NT
set engine_chains [package_constant NP]
set top_chains [package_constant NT]
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$engine_chains eq "" || $top_chains eq ""} {
  report_check scan-ports 0 "NP or NT not found in the package"
  set engine_chains 0
  set top_chains 0
} else {
  set chain_ports [expr {4 * $engine_chains + $top_chains}]
  report_check scan-ports [expr {$scan_ports == $chain_ports}] \
    "$scan_ports scan_in ports, 4 NP + NT = $chain_ports in the package"
}

# Engine chains: each port joined to its own engine pin, through buffers only
set wrong {}
for {set bit 0} {$bit < 4 * $engine_chains} {incr bit} {
  set engine "u_engine[expr {$bit / $engine_chains}]"
  set pin_bit [expr {$bit % $engine_chains}]
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set engine_inst [$block findInst $engine]
  if {$in_term eq "NULL" || $engine_inst eq "NULL"} {
    lappend wrong "scan_in\[$bit\] or $engine missing"
    continue
  }
  set want "$engine/scan_in\[$pin_bit\]"
  lassign [trace_chain [$in_term getNet] 1] members end error
  if {$error ne "" || [llength $members] > 0 || $end ne $want} {
    lappend wrong "scan_in\[$bit\] to $want: [llength $members] flops, ends on '$end' $error"
  }
  set out_pin [$engine_inst findITerm "scan_out\[$pin_bit\]"]
  if {$out_pin eq "NULL"} {
    lappend wrong "$engine has no scan_out\[$pin_bit\]"
    continue
  }
  lassign [trace_chain [$out_pin getNet] 1] members end error
  if {$error ne "" || [llength $members] > 0 || $end ne "scan_out\[$bit\]"} {
    lappend wrong "$engine/scan_out\[$pin_bit\] to scan_out\[$bit\]: [llength $members] flops, ends on '$end' $error"
  }
}
report_check engine-chains [expr {[llength $wrong] == 0 && $engine_chains > 0}] \
  "[expr {4 * $engine_chains}] engine chains, [llength $wrong] not joined port to pin [lrange $wrong 0 1]"

# Own chains, one of which passes the reset synchronizer
set bits {}
for {set bit [expr {4 * $engine_chains}]} {$bit < 4 * $engine_chains + $top_chains} {incr bit} {
  lappend bits $bit
}
check_chains $block pcse_top $bits $chain_limit $balance_limit 1

# Spare cells against the plan
check_spares $block [file join $project_root flow top spare_plan.tcl] $spare_margin

# Routing layers: signals on M1 to M7, and M8 and M9 for the supply only
set max_routing_layer [flow_setting MAX_ROUTING_LAYER [file join $project_root flow top config.mk]]
check_layers $block $top_layer $supply_layer $check_stage $max_routing_layer

finish_check

