# Engine power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 and M6 straps. The M6 straps are the block pins, so that the top can
# land its M7 straps on them anywhere over the engine. At a 5.4 um strap pitch the engine's own drop read
# 0.84% against its share of 0.4%, and 0.42% with the straps 2.7 um apart. Wider straps (0.216 um on M5,
# 0.416 um on M6) took tracks from the clock tree, which runs on M5 and M6 alone, and gave more skew and
# more cells, so the straps keep their first widths.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Find the east SRAM column
# The M5 offsets below count from it, because the columns stand a fixed distance from the core's east
# edge and move with the core's width. At 8 positions the core grew 5.94 um, the pairs of release 1.3's
# fixed offsets no longer met the rows' ends beside the columns, and an x16 clock buffer at such an end
# read 0.448% in the functional map.
set east_sram_x ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set x [expr {double([[$inst getBBox] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$east_sram_x eq "" || $x > $east_sram_x} {
      set east_sram_x $x
    }
  }
}
if {$east_sram_x eq ""} {
  utl::error FLW 925 "pdn: no fakeram_256x64 placed"
}
proc column_offset {column_x distance pitch} {
  set offset [expr {fmod($column_x - $distance, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}

# The M5 offset puts a strap pair 0.1 um short of the rows' west end beside each SRAM column, where the
# SRAM clock gates and the tree's delay buffers stand. With the pair 1.6 um from that end (pass 4), the rail
# was fed from one side only there and read the engine's worst drop (0.454%). The distance of 132.13 um
# gives release 1.3's offset of 1.27 um with its east column at 133.40 um.
set strap_offset [column_offset $east_sram_x 132.13 2.7]
puts "pdn: east SRAM column at $east_sram_x um, M5 offsets $strap_offset and\
  [column_offset $east_sram_x 128.97 24.3] um"
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $strap_offset

# A second M5 set every 24.3 um, the distance between the two columns, puts a pair 0.05 um inside the
# start of the rows of the lane and of the port band as well. In pass 5 the lane's rows began 2.3 um
# short of the first pair there, and an x24 clock buffer at that end read the engine's worst drop
# (0.443%). Each extra pair stands 0.148 um beside a pair of the first set. The distance of 128.97 um gives
# release 1.3's offset of 4.43 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 24.3 \
  -offset [column_offset $east_sram_x 128.97 24.3]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid: the M5 straps cross the SRAMs' M4 supply pins and connect to them.
# Nothing here lies above M6, so no connection needs the -cut_pitch that V6 and up call for.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -orient {R0 MX MY R180} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
