# Top pins

source [file join [file dirname [info script]] geometry.tcl]

# Pins sit on every second track, so that each has a free track beside it
set pin_pitch 2
set pin_length 0.192
set edge_tracks {M4 0.012 0.048}
set bottom_tracks {M5 0.012 0.048}

set placed {}

# Collect the ports of a group, in dictionary order
proc group_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

# Place a group along one edge, one pin per step of tracks from a first track, passing over every track
# that a blocked span reaches
proc place_group {names tracks edge first step length die_width die_height {blocked {}}} {
  lassign $tracks layer offset pitch
  set track $first
  foreach name $names {
    while 1 {
      set along [expr {$offset + $track * $pitch}]
      set free 1
      foreach span $blocked {
        lassign $span low high
        if {$along + 0.012 > $low && $along - 0.012 < $high} {
          set free 0
        }
      }
      if {$free} {
        break
      }
      incr track [expr {$step > 0 ? 1 : -1}]
    }
    switch $edge {
      west {
        set location [list [expr {$length / 2}] $along]
        set size [list $length 0.024]
      }
      east {
        set location [list [expr {$die_width - $length / 2}] $along]
        set size [list $length 0.024]
      }
      south {
        set location [list $along [expr {$length / 2}]]
        set size [list 0.024 $length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr track $step
  }
  return [expr {$offset + ($track - $step) * $pitch}]
}

# Find the track nearest the channel's middle
lassign $edge_tracks edge_layer edge_offset edge_pitch
set middle_track [expr {round((($channel_y0 + $channel_y1) / 2 - $edge_offset) / $edge_pitch)}]

# Locator intake on the west edge, from the channel's middle northwards
set names [group_ports $block {loc_*}]
set last [place_group $names $edge_tracks west [expr {$middle_track + 1}] $pin_pitch $pin_length \
  $die_width $die_height]
puts [format "pins: loc_   %3d pins on the west edge up to y = %.3f um" [llength $names] $last]
lappend placed {*}$names

# Data in on the west edge, from the channel's middle southwards
set names [group_ports $block {din_*}]
set last [place_group $names $edge_tracks west [expr {$middle_track - 1}] [expr {-$pin_pitch}] \
  $pin_length $die_width $die_height]
puts [format "pins: din_   %3d pins on the west edge down to y = %.3f um" [llength $names] $last]
lappend placed {*}$names

# Corrected data out on the east edge, centred on the channel
set names [group_ports $block {dout_*}]
set first [expr {$middle_track - [llength $names] / 2 * $pin_pitch}]
set last [place_group $names $edge_tracks east $first $pin_pitch $pin_length $die_width $die_height]
puts [format "pins: dout_  %3d pins on the east edge up to y = %.3f um" [llength $names] $last]
lappend placed {*}$names

# Keep the south pins off the M5 straps that cross the south margin
# A pin on M5 below a strap, or within the 0.072 um that the kit asks beside wide M5, can leave the
# edge only by a jog of a few tenths of a micron, which the detailed router resolved last. A pin 0.096 um
# from a strap also made the grid drop the strap's via stack to the south row (PDN-0195).
set strap_clearance 0.12
set strap_starts {}
for {set pair 0} {$pair < $m5_pairs} {incr pair} {
  lappend strap_starts [expr {$m5_first - $m5_width / 2 + $pair * $m5_pitch}]
}
lappend strap_starts [expr {$m5_west_offset - $m5_width / 2}] [expr {$m5_east_offset - $m5_width / 2}] \
  [expr {$m5_lane_offset - $m5_width / 2}]
set blocked {}
foreach start $strap_starts {
  lappend blocked [list [expr {$start - $strap_clearance}] [expr {$start + $m5_pair_width + $strap_clearance}]]
}

# Clock, reset and test pins on the south edge at the southwest corner, clk nearest the corner
set names [list clk rst_n scan_clk0 scan_clk1 scan_clk2 scan_clk3 test_mode scan_en]
lappend names {*}[group_ports $block {scan_in*}] {*}[group_ports $block {scan_out*}]
set last [place_group $names $bottom_tracks south 20 $pin_pitch $pin_length $die_width $die_height $blocked]
puts [format "pins: test   %3d pins on the south edge up to x = %.3f um" [llength $names] $last]
lappend placed {*}$names

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    utl::error FLW 934 "pins: port [$bterm getName] belongs to no group"
  }
}
