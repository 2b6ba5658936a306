# Clock tree picture

set stage picture
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)
read_db $out/6_final.odb

# show the clock nets and the tree's cells alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true

# draw the whole die
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.25 $out/6_final_clock.png
puts "$stage: $out/6_final_clock.png written"
