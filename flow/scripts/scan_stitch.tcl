# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the cell that drives a net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Check whether a net is a constant, through any buffers that synthesis put after the tie cell
proc tied_net {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return [expr {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]}]
}

# Remove the cells that drove a net once the net has no load, back to the tie cell
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
      return
    }
    set input_net NULL
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input_net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Find the chain ports of this level
# A level's own chains use the scan_in bits that drive nothing and the scan_out bits that a tie cell
# drives. At the top, the other bits pass straight to the engines' chains and are left alone.
set chain_bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  if {$in_term eq "NULL"} {
    utl::error FLW 921 "scan_stitch: scan_out\[$bit\] has no scan_in\[$bit\]"
  }
  set in_loads 0
  if {[$in_term getNet] ne "NULL"} {
    set in_loads [llength [[$in_term getNet] getITerms]]
  }
  set tied [tied_net [$bterm getNet]]
  if {$tied && $in_loads == 0} {
    lappend chain_bits $bit
  } elseif {$tied || $in_loads == 0} {
    utl::error FLW 922 "scan_stitch: scan_in\[$bit\] and scan_out\[$bit\] disagree on whether the chain is this level's"
  }
}
set chain_bits [lsort -integer $chain_bits]
set chains [llength $chain_bits]
if {$chains == 0} {
  utl::error FLW 923 "scan_stitch: no free scan_in and tied scan_out bits to stitch"
}

# Collect the scan flops with their locations
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chains} {
  utl::error FLW 924 "scan_stitch: $flop_count flops for $chains chains"
}

# Chain lengths, which differ by one at most
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$flop_count / $chains + ($chain < $flop_count % $chains ? 1 : 0)}]
}

# Find the partitions, whose own chains pass through this level
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
    lappend partitions $inst
  }
}

if {[llength $partitions] == 0} {
  # Order the flops in a serpentine over horizontal bands
  # Bands of 5 um keep neighbours in a chain close, and alternating the direction of each band keeps the
  # step from one band to the next short.
  set band [expr {5 * $dbu}]
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend banded [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lappend ordered [lindex $entry 2]
  }

  # Cut the order into chains
  set chain_lists {}
  set start 0
  foreach length $lengths {
    lappend chain_lists [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
  }
} else {
  # Find the spine between the partition columns
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set spine_x0 [$die xMin]
  set spine_x1 [$die xMax]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < 2 * $middle_x} {
      set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
      set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
  }

  # Count flops outside the spine where the legalization will put them
  # The channel fence later moves the logic that the global placement left in the margins, the channel or
  # over a partition into the spine's free columns from the west, at its own height. In release 1.1 such
  # flops landed 3 to 23 um inside the spine's west edge, so they are counted 10 um inside it.
  set moved_x [expr {$spine_x0 + 10 * $dbu}]
  set placed_flops {}
  set moved 0
  foreach flop $flops {
    lassign $flop inst x y
    if {$x < $spine_x0 || $x > $spine_x1} {
      set x $moved_x
      incr moved
    }
    lappend placed_flops [list $inst $x $y]
  }
  puts [format "scan_stitch: %d flops outside the spine counted at x = %.2f um" $moved [expr {double($moved_x) / $dbu}]]

  # Give each chain a strip of the spine, out along its west half and back along its east half
  # The chain ports stand together at one corner, so every chain then starts and ends at the spine's
  # end nearest them, and no port net runs up the spine.
  set by_x [lsort -integer -index 1 $placed_flops]
  set chain_lists {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [lindex $lengths $chain]
    set strip [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set outward [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set entries [concat $outward $back]

    # Begin at the flop nearest the input port and end at the flop nearest the output port
    set bit [lindex $chain_bits $chain]
    foreach {port end} [list "scan_in\[$bit\]" first "scan_out\[$bit\]" last] {
      set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set candidates [expr {$end eq "first" ? $entries : [lrange $entries 1 end]}]
      set nearest ""
      foreach entry $candidates {
        lassign $entry inst x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $entry]
        }
      }
      set entry [lindex $nearest 1]
      set index [lsearch -exact $entries $entry]
      set entries [lreplace $entries $index $index]
      if {$end eq "first"} {
        set entries [linsert $entries 0 $entry]
      } else {
        lappend entries $entry
      }
    }
    set members {}
    foreach entry $entries {
      lappend members [lindex $entry 0]
    }
    lappend chain_lists $members
  }
}

# Keep the reset synchronizer's first stage away from a chain's end
# Its input is the asynchronous reset pin, so it must be followed by another flop of the chain.
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_lists $chain]
  set last [lindex $members end]
  if {[string match *reset_sync*stage1* [$last getName]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
    lset chain_lists $chain $members
    puts "scan_stitch: moved [$last getName] off the end of chain $chain"
  }
}

# Buffer each chain port, so that no port meets a flop directly
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 925 "scan_stitch: no buffer master $::env(SCAN_PORT_BUFFER)"
}
proc scan_port_buffer {block master name input_net output_net near} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [$near getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Connect the chains
set report_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [lindex $chain_bits $chain]
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  set members [lindex $chain_lists $chain]

  # Drive the first flop from the chain's input port through a buffer beside it
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_term connect $in_net
  }
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$bit"]
  scan_port_buffer $block $buffer_master "scan_in_buffer_$bit" $in_net $previous_net [lindex $members 0]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }

  # Take the output port off its tie cell and drive it from the last flop through a buffer beside it
  set tie_net [$out_term getNet]
  $out_term disconnect
  set out_net [odb::dbNet_create $block "scan_out_buffered_$bit"]
  $out_term connect $out_net
  scan_port_buffer $block $buffer_master "scan_out_buffer_$bit" $previous_net $out_net [lindex $members end]
  remove_unloaded $tie_net

  lappend report_lines [format "chain %2d scan_in\[%d\] scan_out\[%d\] %4d flops from %s to %s" $chain $bit $bit \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Report the chains
foreach line $report_lines {
  puts "scan_stitch: $line"
}
set shortest [expr {$flop_count / $chains}]
set longest [expr {$shortest + ($flop_count % $chains ? 1 : 0)}]
puts "scan_stitch: $flop_count flops in $chains chains of $shortest to $longest"

# Connect the supplies of the port buffers
global_connect
