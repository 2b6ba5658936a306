# Final layout picture

set stage picture
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)
read_db $out/6_final.odb

# hide the supply grid and the fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# draw the whole die
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.25 $out/6_final.png
puts "$stage: $out/6_final.png written"
