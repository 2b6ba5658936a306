# deliberate test bug: the upper SRAM of the west column is turned to R0, so its pins face the die edge
# expected failure: python3 scripts/check_floorplan.py reports the orientation and pin face of u_sram_top_left_low

set database build/mokolo_sgm/3_place.odb
read_db $database
set block [ord::get_db_block]

# turn the macro in place
set macro [$block findInst u_sram_top_left_low.u_ram]
if {$macro eq "NULL"} {
    error "no u_sram_top_left_low.u_ram in $database"
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM

write_db $database
puts "u_sram_top_left_low.u_ram is now [$macro getOrient]"
