# Spare cell picture

# Run under 'openroad -gui' with an offscreen display
read_db $::env(IMAGE_ODB)

# Show the macro outlines and the spare cells, highlighted, on an empty die
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set count [select -type Inst -name spare_* -highlight 1]
gui::clear_selections
if {$count == 0} {
  error "spare_image: no spare cells in $::env(IMAGE_ODB)"
}

# Save the die, 700 pixels across
set die [[ord::get_db_block] getDieArea]
file mkdir [file dirname $::env(IMAGE_FILE)]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 700 \
  $::env(IMAGE_FILE)
puts "spare_image: $count spare cells drawn in $::env(IMAGE_FILE)"
