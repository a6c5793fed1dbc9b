# Clock multiplexers at the block center

source [file join [file dirname [info script]] geometry.tcl]

# Check a cell against the taps and cells already placed
proc mux_overlap {block inst} {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      return 1
    }
  }
  return 0
}

# Place the multiplexers in the spine at the middle of the channel, so that the clk and scan clock
# trunks from the southwest corner end there and the branches to the four engine pins and the top's
# tree start alike. They go on legal sites past the taps and stay FIRM through placement.
set muxes {}
foreach inst [$block getInsts] {
  if {[string match AO222* [[$inst getMaster] getName]] && [string match *clkmux* [$inst getName]]} {
    lappend muxes $inst
  }
}
if {[llength $muxes] != 5} {
  utl::error FLW 934 "clock_muxes: expected 5 clock multiplexers, found [llength $muxes]"
}
set center_x [expr {round(($spine_x0 + $logic_lane / 2) * $dbu)}]
set center_y [expr {round(($channel_y0 + $channel_y1) / 2 * $dbu)}]
set mux_row NULL
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $center_y && $center_y < [$box yMax] && [$box xMin] <= $center_x && $center_x < [$box xMax]} {
    set mux_row $row
  }
}
if {$mux_row eq "NULL"} {
  utl::error FLW 935 "clock_muxes: no row at the block center"
}

# Keep the multiplexers 0.54 um clear of the M5 strap pairs of the spine. Each pair drops a via stack to
# M2 at every rail. At 8 positions the lane moved against the 5.4 um strap pitch, two multiplexers
# stood under a pair and a third beside the lane's pair, and with the wide trunk wires at their pins the
# detailed router held 78 violations there.
set strap_clearance 0.54
set strap_blocks {}
for {set pair 0} {$pair < $m5_pairs} {incr pair} {
  set strap_x [expr {$m5_first + $pair * $m5_pitch - $m5_width / 2}]
  lappend strap_blocks [expr {round(($strap_x - $strap_clearance) * $dbu)}] \
    [expr {round(($strap_x + $m5_pair_width + $strap_clearance) * $dbu)}]
}
set strap_x [expr {$m5_lane_offset - $m5_width / 2}]
lappend strap_blocks [expr {round(($strap_x - $strap_clearance) * $dbu)}] \
  [expr {round(($strap_x + $m5_pair_width + $strap_clearance) * $dbu)}]
proc mux_under_strap {strap_blocks x width} {
  foreach {low high} $strap_blocks {
    if {$low < $x + $width && $x < $high} {
      return 1
    }
  }
  return 0
}

# Start 8 um west of the lane's middle, since the straps leave room for about two multiplexers a pitch
set site_step [[$mux_row getSite] getWidth]
set row_x [[$mux_row getBBox] xMin]
set start_x [expr {$center_x - round(8.0 * $dbu)}]
set x [expr {$row_x + (($start_x - $row_x) / $site_step) * $site_step}]
set lane_end [expr {round(($sram_x - 1.08) * $dbu)}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes] {
  set width [[$inst getMaster] getWidth]
  $inst setOrient [$mux_row getOrient]
  $inst setLocation $x [[$mux_row getBBox] yMin]
  while {[mux_overlap $block $inst] || [mux_under_strap $strap_blocks $x $width]} {
    set x [expr {$x + $site_step}]
    $inst setLocation $x [[$mux_row getBBox] yMin]
  }
  if {$x + $width > $lane_end} {
    utl::error FLW 936 "clock_muxes: [$inst getName] does not fit in the logic lane"
  }
  $inst setPlacementStatus FIRM
  puts [format "clock_muxes: %-32s %8.3f %8.3f" [$inst getName] [expr {double($x) / $dbu}] \
    [expr {double([[$mux_row getBBox] yMin]) / $dbu}]]
  set x [expr {$x + $width + 20 * $site_step}]
}
