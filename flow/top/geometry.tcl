# Top floorplan geometry

# The die is two rows of two engines around a vertical spine and a horizontal channel:
#   width   2 margin + 2 engine width + spine
#   height  2 margin + 2 engine height + channel
#   spine   logic lane + SRAM width + SRAM gap
# The margin holds the pin buffers and the routes from the pins to the channel. The lane faces the
# SRAM pins, and the gap leaves M4 and M5 room beside the engines on the far side of the SRAM column.
# With the planned 140 x 107 um engine and a 33.25 um SRAM this is
#   width   2 x 4.32 + 2 x 140 + (17.28 + 33.25 + 4.32) = 343.5 um
#   height  2 x 4.32 + 2 x 107 + 11.88                   = 234.5 um
# about 3:2, against 330 x 226 um planned without the margins and with a 50 um spine. The first placed
# engine, 166.86 x 120.96 um, gives 397.2 x 262.4 um, still 3:2.
# Every length is a whole number of row pairs (0.54 um), so that the rows of the margins, the channel
# and the spine line up with the engines, whose heights are whole row pairs too.
set edge_margin 4.32
set channel_height 11.88
set logic_lane 17.28
set sram_gap 4.32
set sram_spacing 2.16

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the engine and SRAM masters
set engine_master [[ord::get_db] findMaster pcse_engine]
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
if {$engine_master eq "NULL" || $sram_master eq "NULL"} {
  utl::error FLW 931 "geometry: the pcse_engine abstract or the fakeram7_64x256 LEF is not loaded"
}
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Size the die on the site grid
set site_width 0.054
set row_height 0.27
set spine_width [expr {$logic_lane + $sram_width + $sram_gap}]
set die_width [expr {2 * $edge_margin + 2 * $engine_width + $spine_width}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {2 * $edge_margin + 2 * $engine_height + $channel_height}]
set die_height [expr {ceil($die_height / (2 * $row_height) - 1e-6) * 2 * $row_height}]

# Engine origins: west column at the margin, east column past the spine
set west_x $edge_margin
set east_x [expr {$edge_margin + $engine_width + $spine_width}]
set south_y $edge_margin
set north_y [expr {$edge_margin + $engine_height + $channel_height}]

# Spine and channel
set spine_x0 [expr {$edge_margin + $engine_width}]
set spine_x1 $east_x
set channel_y0 [expr {$edge_margin + $engine_height}]
set channel_y1 $north_y

# SRAM column on the east side of the spine, pins (west edge in R0) facing the lane
set sram_x [expr {$spine_x0 + $logic_lane}]

# M5 strap pairs of the grid
# Over the spine and the channel the pairs stand every 5.4 um. Each side margin has a pair of its own at
# its inner side, next to the engines' keep-out. A pair at the die edge stood 0.05 um past the ends of the
# west pins, over the inputs of the first column of port buffers, and its via stacks held the detailed
# router at 59 to 175 violations for a dozen passes.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_first 5.7
set m5_margin_inset 2.64
set m5_pair_width [expr {2 * $m5_width + $m5_spacing}]
set m5_pairs [expr {int(($die_width - $edge_margin - $m5_first + $m5_width / 2 - $m5_pair_width) / $m5_pitch) + 1}]
set m5_west_offset [expr {$m5_margin_inset + $m5_width / 2}]
set m5_east_offset [expr {$die_width - $m5_margin_inset - $m5_pair_width + $m5_width / 2}]

# The lane's rows end at the SRAM column's keep-out 4.85 um past the last spine pair, so each rail there
# was fed from one side, and a clock buffer at a row end read 2.1% in the shift map. One more pair stands
# 1.4 um short of the row ends, which leaves the SRAM pins 2.5 um of M4 before its via stacks.
set m5_lane_offset [expr {round(($sram_x - 1.08 - 1.4 - $m5_pair_width + $m5_width / 2) / 0.004) * 0.004}]
