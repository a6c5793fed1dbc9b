# Top power grid

source [file join [file dirname [info script]] geometry.tcl]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails under the top's own cells, M5 and M6 straps beside the engines, M7 straps over
# the whole die, and an M8 and M9 mesh that the bumps feed. The M9 straps are the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Spread the M7 pairs so that the first and the last fall in the west and east margins, where they
# are the only straps that reach the margin rows. Every other pair crosses the spine, the channel
# or an engine.
set m7_width 0.544
set m7_spacing 0.48
set m7_offset 1.0
set m7_pairs 33
set m7_pair_width [expr {2 * $m7_width + $m7_spacing}]
set m7_pitch [expr {($die_width - 2 * $m7_offset - $m7_pair_width) / ($m7_pairs - 1)}]
set m7_pitch [expr {floor($m7_pitch / 0.004) * 0.004}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
puts [format "pdn: M7 pairs every %.3f um from %.3f um" $m7_pitch $m7_offset]

# M5 and M6 straps over the top's own cells. With the M7 pairs 11.5 um apart alone, the rails between
# them gave 3.7% of drop in the shift map of the spine's logic, and with M5 and M6 every 5.4 um, 2.086%.
# M5 every 2.7 um took M3 and M4 tracks at its via stacks, and the spine's global route overflowed
# 15 times as much at its fifth iteration. The grid leaves them off the engines.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_first -number_of_straps $m5_pairs
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Feed the rows of each side margin from one M5 pair at the margin's inner side, clear of the pins,
# and the rows of the spine's lane from one more pair near their east end
foreach offset [list $m5_west_offset $m5_east_offset $m5_lane_offset] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset $offset -number_of_straps 1
}
puts [format "pdn: M5 pairs every %.1f um from %.3f um (%d), margin pairs at %.3f and %.3f um, lane pair at %.3f um" \
  $m5_pitch $m5_first $m5_pairs $m5_west_offset $m5_east_offset $m5_lane_offset]

# M8 and M9 pairs every 7.2 um. Every 10.8 um, release 1.0 read 2.257% of VSS drop in the shift map at
# the spine, where the nearest VSS bump stands about three times as far as the nearest VDD one. The two
# layers carry no signals, so the closer pitch costs no tracks.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 2.0

# Cut pitches: V6 cuts at the default pitch stand 34 nm apart against the 45 nm of the layout rules,
# and V8 cuts at the default pitch fail the GDS check, so both are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: the M7 straps land on their M6 pins
define_pdn_grid -name engine -macro -cells pcse_engine -orient {R0 MX MY R180} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

# Queue SRAMs: the M7 straps cross their M4 supply pins and drop onto them
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -orient {R0 MX MY R180} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.078
