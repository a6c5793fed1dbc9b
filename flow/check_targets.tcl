# Engine target check

source [file join [file dirname [info script]] scripts target_checks.tcl]

# Judge the final layout unless the floorplan check asks for placement
if {![info exists check_stage]} {
  set check_stage final
}

# Utilization is held to 46% within 3 points at placement, before the clock tree and hold buffers, and
# within 1 point on the final layout. A final figure outside that band means that the core must be sized
# again from the final cell area.
set target_utilization 46.0
set utilization_margin [dict get {place 3.0 final 1.0} $check_stage]
set spine_edge east
set top_layer M6
set allowed_orients {R0 MX MY R180}
set slvt_limit 32.0
set chain_limit 500
set balance_limit 10.0
set spare_margin 10.0

set block [load_database pcse_engine $check_stage]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization: cells, taps and macros over the core, without fill or decap
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
report_check utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.1f%% of %.0f um2 (target %.0f%% +/- %.0f at %s)" $utilization \
    [expr {$core_area / $dbu / $dbu}] $target_utilization $utilization_margin $check_stage]

# Macros: legal orientation and a clear keep-out
set settings [file join $project_root flow engine floorplan.mk]
set halo_x [flow_setting MACRO_ROWS_HALO_X $settings]
set halo_y [flow_setting MACRO_ROWS_HALO_Y $settings]
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  set halo_x 0
  set halo_y 0
}
set keep_out_x [expr {round($halo_x * $dbu)}]
set keep_out_y [expr {round($halo_y * $dbu)}]
report_check keep-out-setting [expr {$keep_out_x > 0 && $keep_out_y > 0}] \
  "MACRO_ROWS_HALO_X $halo_x um, MACRO_ROWS_HALO_Y $halo_y um"

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  report_check orientation [expr {$orient in $allowed_orients}] "$name $orient"

  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keep_out_x + 1}]
  set y0 [expr {[$box yMin] - $keep_out_y + 1}]
  set x1 [expr {[$box xMax] + $keep_out_x - 1}]
  set y1 [expr {[$box yMax] + $keep_out_y - 1}]
  set intruders {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      lappend intruders [$other getName]
    }
  }
  report_check keep-out [expr {[llength $intruders] == 0}] \
    "$name: [llength $intruders] rows or cells inside [lrange $intruders 0 2]"
}
report_check macro-count [expr {$macros == 4}] "$macros SRAMs"

# Pins: every one on the spine edge
set off_edge {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
report_check pin-edge [expr {[llength $off_edge] == 0}] \
  "$pins pins, [llength $off_edge] off the $spine_edge edge [lrange $off_edge 0 2]"

# Cells and SLVT share
check_cells $block pcse_engine {fakeram_256x64} $slvt_limit

# Scan chains: all NP of the engine, and no reset synchronizer in it
set chain_count [package_constant NP]
set bits {}
if {$chain_count ne ""} {
  for {set bit 0} {$bit < $chain_count} {incr bit} {
    lappend bits $bit
  }
}
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
report_check scan-ports [expr {$chain_count ne "" && $scan_ports == $chain_count}] \
  "$scan_ports scan_in ports, NP = $chain_count in the package"
check_chains $block pcse_engine $bits $chain_limit $balance_limit 0

# Spare cells against the plan
check_spares $block [file join $project_root flow engine spare_plan.tcl] $spare_margin

# Routing layers: M1 to M6 for every shape, the supply included
set max_routing_layer [flow_setting MAX_ROUTING_LAYER [file join $project_root flow engine config.mk]]
check_layers $block $top_layer $top_layer $check_stage $max_routing_layer

finish_check
