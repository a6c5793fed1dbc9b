# Registers far from their leaf buffer

# The tree builder clusters an isolated register with the nearest group of sinks. A register between the
# SRAM columns ended 30 um from its leaf buffer, across an SRAM, at 66 ps of clock slew at TT against the
# 60 ps limit, where release 1.1's farthest register stood 23 um from its leaf. Each register beyond
# LEAF_REACH from its leaf buffer therefore gets a buffer beside it, driven from the leaf buffer's input
# net, so that its clock passes as many buffers as its neighbours' and a port register keeps its skew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(LEAF_REACH) * $dbu}]
set buffer_master [[ord::get_db] findMaster $::env(LEAF_REACH_BUFFER)]

# Collect the far registers of each leaf net
set far [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$iterm eq $driver || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach} {
      dict lappend far [$parent getName] [list $inst $x $y $distance [$net getName]]
    }
  }
}

# Group the far registers under one parent net that stand within 10 um of each other
set count 0
dict for {net_name sinks} $far {
  set groups {}
  foreach sink $sinks {
    lassign $sink inst x y distance leaf
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= 10 * $dbu} {
        lset groups $index [list $first_x $first_y [concat $members [list $sink]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $sink]]
    }
  }

  # Buffer each group at its centroid, from the parent net
  # insert_buffer ignores -net for a single load pin and buffers the pin's own net, so the buffer is
  # made and connected here.
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member inst x y distance leaf
      incr sum_x $x
      incr sum_y $y
      puts [format "leaf_reach: %s on %s, %.1f um from its leaf buffer" [$inst getName] $leaf \
        [expr {double($distance) / $dbu}]]
    }
    set buffer [odb::dbInst_create $block $buffer_master leaf_reach_$count]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block leaf_reach_${count}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set clock_pin [[lindex $member 0] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    incr count
  }
}
puts "leaf_reach: $count buffers added for registers beyond $::env(LEAF_REACH) um"
