# Slew and load repair on the final global route

# The step's own repair_design holds the slew and load margins on its first route, and the legalization
# after repair_timing then moves cells and routes their nets again with no margin held (release 1.3's
# u_intake.head_data[125] went from 190.5 to 232.9 ps there, and to 307.2 ps at sign-off). The repair runs
# once more here, on the route that the detailed router is given, and repeats while pins stay over the
# margins. The fence was opened for this step (open_fence.tcl), so the cells that it and the spine's
# placement rules keep in place are locked for the repair's legalization, and logic is kept out of the
# channel and margins by a fence of the same shape that lasts only for that legalization.
source [file join [file dirname [info script]] geometry.tcl]

set slew_margin $::env(SLEW_MARGIN)
set cap_margin $::env(CAP_MARGIN)
set rounds $::env(ROUTE_REPAIR_ROUNDS)

# Pins over a fraction of their limit, worst first, from the check report
proc margin_pins {check fraction} {
  set file [file join $::env(REPORTS_DIR) route_repair_$check.rpt]
  report_check_types -$check -max_count 1000 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  set rows 0
  set header 0
  foreach line [split $text "\n"] {
    if {[regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack} $line]} {
      set header 1
      continue
    }
    if {!$header || [regexp {^-+$|^\s*$|^max } $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value]} {
      utl::error FLW 961 "route_repair: unparsed $check report line: $line"
    }
    incr rows
    if {$value > $limit * $fraction} {
      lappend pins [list $pin $limit $value]
    }
  }
  if {!$header || $rows == 0} {
    utl::error FLW 962 "route_repair: the $check report has no pin rows"
  }
  return $pins
}

proc report_worst {label} {
  set worst [lindex [margin_pins max_slew 0.0] 0]
  lassign $worst pin limit slew
  puts [format "route_repair: %s worst slew %.1f ps at %s, %.1f%% under the %.0f ps limit" $label $slew $pin \
    [expr {100.0 * (1.0 - $slew / $limit)}] $limit]
}

proc inside_any {box boxes} {
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

proc overlaps_any {box boxes} {
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# Fence boxes: the channel's two halves and the margins between the engines and the die edge
set die_x1 [expr {$die_width - $edge_margin}]
set die_y1 [expr {$die_height - $edge_margin}]
set fence_boxes {}
foreach {x0 y0 x1 y1} [list \
  $west_x $channel_y0 $spine_x0 $channel_y1 \
  $spine_x1 $channel_y0 [expr {$east_x + $engine_width}] $channel_y1 \
  0 0 $edge_margin $die_height \
  $die_x1 0 $die_width $die_height \
  $edge_margin 0 $spine_x0 $edge_margin \
  $spine_x1 0 $die_x1 $edge_margin \
  $edge_margin $die_y1 $spine_x0 $die_height \
  $spine_x1 $die_y1 $die_x1 $die_height] {
  lappend fence_boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

set engine_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $engine_master} {
    set box [$inst getBBox]
    lappend engine_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Record every cell's place and master, and the cells to hold
# Held are the fixed cells (spares, clock multiplexers), every cell in the fence boxes (repeaters, port
# buffers, taps) and every driver of a clock net (trunk and tree buffers, clock gates).
set before [dict create]
set held [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  dict set before $name [list [$box xMin] [$box yMin] [[$inst getMaster] getName]]
  if {[$inst isFixed] || [overlaps_any $box $fence_boxes]} {
    dict set held $name 1
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set held $name 1
    }
  }
}
# Lock only cells that are PLACED, so that fixed cells keep their own status. They are not made
# dont_touch, because repair_design stops with an error (RSZ-3006) when it buffers a net with a dont_touch
# load. A held cell may still be resized where it stands.
set locked {}
dict for {name value} $held {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "route_repair: [dict size $held] cells held in place, [llength $locked] of them locked for this step"

report_worst "before the repair,"
for {set round 1} {$round <= $rounds} {incr round} {
  set slew_pins [margin_pins max_slew [expr {1.0 - $slew_margin / 100.0}]]
  set cap_pins [margin_pins max_capacitance [expr {1.0 - $cap_margin / 100.0}]]
  puts "route_repair: round $round, [llength $slew_pins] pins within the $slew_margin% slew margin,\
    [llength $cap_pins] within the $cap_margin% load margin"
  if {[llength $slew_pins] + [llength $cap_pins] == 0} {
    break
  }
  foreach entry [lrange $slew_pins 0 9] {
    lassign $entry pin limit slew
    puts [format "route_repair:   %s at %.1f ps, limit %.0f ps" $pin $slew $limit]
  }
  set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  if {[lmap inst [$block getInsts] {[$inst getMaster] getName}] eq $masters} {
    puts "route_repair: repair_design changed nothing, these pins are left to the later steps"
    break
  }

  # Fence the channel and margins for this legalization only
  # The held cells inside the boxes and the new repeaters that touch them join it, so that the legalizer
  # keeps them there and logic out. A new repeater over an engine first moves to the nearest place
  # inside, because the fence surrounds the engines and the legalizer would find no site for it.
  set region [odb::dbRegion_create $block route_repair_fence]
  foreach box $fence_boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region route_repair_fence]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[dict exists $held $name]} {
      if {[inside_any $box $fence_boxes]} {
        $group addInst $inst
      }
      continue
    }
    if {[dict exists $before $name]} {
      continue
    }
    if {[overlaps_any $box $engine_boxes] && ![inside_any $box $fence_boxes]} {
      set best ""
      foreach area $fence_boxes {
        lassign $area x0 y0 x1 y1
        set x [expr {max($x0, min([$box xMin], $x1 - [$box getDX]))}]
        set y [expr {max($y0, min([$box yMin], $y1 - [$box getDY]))}]
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
      $inst setLocation [lindex $best 1] [lindex $best 2]
      $group addInst $inst
    } elseif {[overlaps_any $box $fence_boxes]} {
      $group addInst $inst
    }
  }

  # Legalize and route the changed nets
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  estimate_parasitics -global_routing
}
report_worst "after the repair,"

# Release the held cells
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Report what the repair changed, and fail if a held cell moved or logic entered the fence
set changes [open [file join $::env(REPORTS_DIR) route_repair_changes.rpt] w]
set added 0
set resized 0
set moved 0
set farthest 0.0
set strays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set where [format "(%.2f, %.2f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  if {![dict exists $before $name]} {
    incr added
    puts $changes "added $name $master at $where"
    continue
  }
  lassign [dict get $before $name] x y old_master
  if {$master ne $old_master} {
    incr resized
    puts $changes "resized $name from $old_master to $master"
  }
  set distance [expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $dbu}]
  if {$distance > 0} {
    incr moved
    set farthest [expr {max($farthest, $distance)}]
    puts $changes [format "moved %s %s by %.2f um to %s" $name $master $distance $where]
    if {[dict exists $held $name]} {
      lappend strays "held cell $name moved by [format %.2f $distance] um"
    } elseif {[overlaps_any $box $fence_boxes] && (![regexp {^(BUF|INV|HB)} $master] ||
              [regexp {^_[0-9]+_$|\$} $name])} {
      lappend strays "logic cell $name moved into the channel or a margin at $where"
    }
  }
}
close $changes
puts [format "route_repair: %d cells added, %d resized, %d moved by at most %.2f um (route_repair_changes.rpt)" \
  $added $resized $moved $farthest]
if {[llength $strays] > 0} {
  foreach stray $strays {
    puts "route_repair: $stray"
  }
  utl::error FLW 963 "route_repair: [llength $strays] cells left the places that the fence and spine keep"
}
