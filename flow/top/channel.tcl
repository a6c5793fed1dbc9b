# Channel and margins cleared of logic

# Fence the channel and the margins, moving the logic that the global placement left there to the spine,
# then soften the blockages, so that repair may put repeaters on the long wires through them
source [file join [file dirname [info script]] channel_fence.tcl]

# Put each port buffer beside its pin
# The global placement pulled some pin buffers 45 um along the west margin towards their loads in the
# spine, beside u_engine0, and their nets then had to cross the engine, where no horizontal layer is free
# (2,472 global-route overflows at the top's first full pass). The legalizer spreads the buffers in the
# margin from there. Only signal pins count, since the supply nets end on ports of their own too.
set core [$block getCoreArea]
set moved_buffers 0
foreach inst [$group getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set port NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] == 1} {
      set port [lindex [[$iterm getNet] getBTerms] 0]
    }
  }
  if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
    continue
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set inset [expr {round(0.3 * $dbu)}]
  set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - $width))}]
  set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset - $row_height))}]
  $inst setLocation $x [expr {$y / $row_height * $row_height}]
  incr moved_buffers
}
puts "channel: $moved_buffers port buffers moved beside their pins"

# Bring repeaters back to the spine when their logic has gone there
# The global placement's own repair buffers nets where the placement left them. It put the data-in input
# logic at the west pins and a buffer beside it, and once the fence moved that logic to the spine, the
# buffer stayed at the pins, so that each such path crossed the channel twice (din_data[88], -80.4 ps
# in pass 6). A repeater whose pins' centroid lies in the spine moves there and leaves the fenced region.
# Passes repeat for chains of such repeaters.
# Centres of the cells at the far ends of a net, seen from one of its cells
# A repeater of the fenced region is passed through, so that a chain of two or more repeaters left in a
# margin counts the logic at both of its ends. Its pins' centroid otherwise lies between the margin and
# the spine, and din_valid's chain to the intake stayed at the west edge (respin_top_1, -123 ps).
proc net_ends {net from group depth} {
  set ends {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq $from} {
      continue
    }
    if {$depth < 8 && [$inst getGroup] eq $group && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set next NULL
      foreach iterm [$inst getITerms] {
        set candidate [$iterm getNet]
        if {$candidate ne "NULL" && $candidate ne $net && [$candidate getSigType] ni {POWER GROUND}} {
          set next $candidate
        }
      }
      if {$next ne "NULL" && [llength [$next getBTerms]] == 0} {
        set ends [concat $ends [net_ends $next $inst $group [expr {$depth + 1}]]]
        continue
      }
    }
    set box [$inst getBBox]
    lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $ends
}

proc pin_centroid {inst group} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach end [net_ends $net $inst $group 0] {
      lassign $end x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set spine_left [expr {round($spine_x0 * $dbu)}]
set spine_right [expr {round($spine_x1 * $dbu)}]
set far [expr {round(20.0 * $dbu)}]
set returned 0
for {set pass 0} {$pass < 4} {incr pass} {
  set moves {}
  foreach inst [$group getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set centroid [pin_centroid $inst $group]
    if {$centroid eq {}} {
      continue
    }
    lassign $centroid x y
    set box [$inst getBBox]
    if {$x < $spine_left || $x > $spine_right || abs([$box xMin] - $x) + abs([$box yMin] - $y) < $far} {
      continue
    }
    lappend moves [list $inst [expr {round($x)}] [expr {round($y / $row_height) * $row_height}]]
  }
  if {[llength $moves] == 0} {
    break
  }
  foreach move $moves {
    lassign $move inst x y
    $group removeInst $inst
    $inst setLocation $x $y
    incr returned
  }
}
puts "channel: $returned repeaters moved back to the spine with their logic"
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
