# Spare cell clusters

# Read the level's plan: spare_cells, spare_tie and spare_regions
source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the cells of one cluster and the tie cell's output
set cluster_masters {}
foreach {master_name count} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "spares: no cell $master_name in the libraries"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend cluster_masters $master
  }
}
set tie_master [[ord::get_db] findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  utl::error FLW 952 "spares: no tie cell $spare_tie in the libraries"
}
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}

# Lay a cluster out in two rows, widest cells first, each cell in the shorter row, the tie cell last
set layout_order [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $cluster_masters]
lappend layout_order $tie_master
set row_widths {0 0}
set cluster_layout {}
foreach master $layout_order {
  set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lappend cluster_layout [list $master $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set window_width [tcl::mathfunc::max {*}$row_widths]

# Collect the row segments by height: {x0 x1 orientation}
# The procedures below share the rows and the blocked intervals, and hook scripts run inside a
# procedure, so both are global.
set ::spare_rows [dict create]
set ::spare_blocked [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set ::spare_row_height [$box dy]
  set ::spare_site [[$row getSite] getWidth]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Block a box in every row that it touches
proc spare_block_box {x0 y0 x1 y1} {
  dict for {y segments} $::spare_rows {
    if {$y < $y1 && $y + $::spare_row_height > $y0} {
      dict lappend ::spare_blocked $y [list $x0 $x1]
    }
  }
}

# Keep clear of fixed cells (taps, macros, the top's clock multiplexers), blockages and the boxes of
# fenced regions, such as the top's channel and margins
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Free runs of one row: its segments less the blocked intervals, as {x0 x1 segment_origin}
proc spare_free_runs {y} {
  set runs {}
  if {![dict exists $::spare_rows $y]} {
    return $runs
  }
  set cuts {}
  if {[dict exists $::spare_blocked $y]} {
    set cuts [lsort -integer -index 0 [dict get $::spare_blocked $y]]
  }
  foreach segment [lsort -integer -index 0 [dict get $::spare_rows $y]] {
    lassign $segment origin end
    set start $origin
    foreach cut $cuts {
      lassign $cut cut_start cut_end
      if {$cut_end <= $start || $cut_start >= $end} {
        continue
      }
      if {$cut_start > $start} {
        lappend runs [list $start $cut_start $origin]
      }
      set start [expr {max($start, $cut_end)}]
    }
    if {$end > $start} {
      lappend runs [list $start $end $origin]
    }
  }
  return $runs
}

# Nearest free window of two rows to a point, on the site grid: {distance x y}, or {} if none
proc spare_window {target_x target_y width} {
  set site $::spare_site
  set best {}
  foreach y [lsort -integer [dict keys $::spare_rows]] {
    set distance_y [expr {abs($y + $::spare_row_height - $target_y)}]
    if {$best ne {} && $distance_y >= [lindex $best 0]} {
      continue
    }
    foreach lower [spare_free_runs $y] {
      foreach upper [spare_free_runs [expr {$y + $::spare_row_height}]] {
        set origin [lindex $lower 2]
        set start [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
        set last [expr {$start + ((min([lindex $lower 1], [lindex $upper 1]) - $width - $start) / $site) * $site}]
        if {$last < $start} {
          continue
        }
        set x [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site) * $site}]
        set x [expr {max($start, min($x, $last))}]
        set distance [expr {abs($x + $width / 2 - $target_x) + $distance_y}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
  }
  return $best
}

# Box of the level's own logic: placed cells outside fenced groups, without taps and fill
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getGroup] ne "NULL" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set logic_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [expr {[llength $xs] / 2}]]

# Box of a unit: the middle 80% of its instances' centres in x and in y, so that a few cells pulled
# away by their loads do not stretch it
proc spare_unit_box {block patterns} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  set count [llength $xs]
  if {$count == 0} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] $count]
}

# Place each region's clusters on its grid, each at the nearest free window
set placed [dict create]
set untouchable {}
set clusters 0
set region_lines {}
foreach {region columns rows patterns} $spare_regions {
  if {$patterns eq {}} {
    set box $logic_box
  } else {
    set box [spare_unit_box $block $patterns]
    if {$box eq {}} {
      utl::error FLW 953 "spares: no instance matches the $region region ($patterns)"
    }
  }
  lassign $box x0 y0 x1 y1 found
  lappend region_lines [format "spares: region %-8s %d x %d clusters over (%.1f, %.1f) to (%.1f, %.1f) um, from %d cells" \
    $region $columns $rows [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $found]

  set cluster 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set target_x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
      set target_y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
      set window [spare_window $target_x $target_y $window_width]
      if {$window eq {}} {
        utl::error FLW 954 [format "spares: no free window for a %s cluster near (%.1f, %.1f) um" \
          $region [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]
      }
      lassign $window distance window_x window_y
      set prefix spare_${region}${cluster}

      # Make the tie net, then the cells in their rows, fixed so that the legalizer works around them
      set net [odb::dbNet_create $block ${prefix}_low]
      $net setSigType SIGNAL
      set counts [dict create]
      foreach entry $cluster_layout {
        lassign $entry master cell_row offset
        set master_name [$master getName]
        if {$master eq $tie_master} {
          set name ${prefix}_tie
        } else {
          regexp {^([^_]+)_} $master_name -> kind
          dict incr counts $kind
          set name ${prefix}_[string tolower $kind]_[dict get $counts $kind]
        }
        set inst [odb::dbInst_create $block $master $name]
        set x [expr {$window_x + $offset}]
        set y [expr {$window_y + $cell_row * $::spare_row_height}]
        foreach segment [dict get $::spare_rows $y] {
          lassign $segment segment_x0 segment_x1 orient
          if {$x >= $segment_x0 && $x < $segment_x1} {
            $inst setOrient $orient
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict incr placed "$region $master_name"

        # Tie every input low and leave the outputs open
        if {$master eq $tie_master} {
          [$inst findITerm $tie_output] connect $net
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $net
            }
          }
        }

        if {![regexp {^DFF} $master_name]} {
          lappend untouchable $inst
        }
      }

      # Keep the next cluster off this window
      spare_block_box $window_x $window_y [expr {$window_x + $window_width}] \
        [expr {$window_y + 2 * $::spare_row_height}]
      puts [format "spares: %-16s at (%.2f, %.2f) um, %.1f um from its grid point" $prefix \
        [expr {double($window_x) / $dbu}] [expr {double($window_y) / $dbu}] [expr {double($distance) / $dbu}]]
      incr cluster
      incr clusters
    }
  }
}

# Join the supply pins of the new cells, then keep repair off the gates and ties
# global_connect passes over dont_touch cells, so it comes first. The flops stay free, because a
# dont_touch flop stops the tree builder (ODB-0370); no repair reaches them, since their clocks are tied
# and their outputs open.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# Report the count by region and type
foreach line $region_lines {
  puts $line
}
set total 0
foreach {region columns rows patterns} $spare_regions {
  set counts {}
  foreach master_name [concat [dict keys $spare_cells] [list $spare_tie]] {
    set key "$region $master_name"
    set count [expr {[dict exists $placed $key] ? [dict get $placed $key] : 0}]
    lappend counts "[regsub {_ASAP7_75t_.*} $master_name {}] $count"
    incr total $count
  }
  puts "spares: $region [join $counts {, }]"
}
puts "spares: $total cells in $clusters clusters, placed FIRM"
