# Layout pictures

set stage pictures
source flow/lib/open.tcl
open_stage $out/3_place.odb

# route globally again, which fills the congestion map
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion

# find the top pair's channel and the area south of it
set block [ord::get_db_block]
set die [$block getDieArea]
set pair {}
foreach inst [$block getInsts] {
    if {[regexp {^u_sram_top_(low|high)\.} [$inst getName]]} {
        lappend pair [$inst getBBox]
    }
}
set pair [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $pair]
lassign $pair west_sram east_sram
set south [$west_sram yMin]
set north [$west_sram yMax]
set mouth [expr {$south - [ord::microns_to_dbu 30.0]}]
proc microns_of {values} {
    return [lmap value $values {ord::dbu_to_microns $value}]
}
set view [microns_of [list [$west_sram xMin] [expr {$south - ([$east_sram xMax] - [$west_sram xMin]) / 2}] \
    [$east_sram xMax] [$die yMax]]]
set whole [microns_of [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set channel [microns_of [list [$west_sram xMax] $south [$east_sram xMin] $north]]
set channel_mouth [microns_of [list [$west_sram xMin] $mouth [$east_sram xMax] $south]]

# draw the placed block without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $whole -resolution 0.25 $out/3_place.png

# draw the routing congestion over the channel
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $view -resolution 0.15 $out/3_place_channel_congestion.png
gui::dump_heatmap Routing $out/3_place_congestion.csv

# sum up the usage in the channel and at its mouth
proc usage_in {file_name area} {
    lassign $area x1 y1 x2 y2
    set file [open $file_name]
    gets $file
    set tiles 0
    set total 0.0
    set worst 0.0
    set crowded 0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] tile_x1 tile_y1 tile_x2 tile_y2 usage
        if {$tile_x1 >= $x1 && $tile_x2 <= $x2 && $tile_y1 >= $y1 && $tile_y2 <= $y2} {
            incr tiles
            set total [expr {$total + $usage}]
            set worst [expr {max($worst, $usage)}]
            if {$usage > 80.0} {
                incr crowded
            }
        }
    }
    close $file
    return [format "%d tiles, mean usage %.1f%%, worst %.1f%%, %d tiles over 80%%" \
        $tiles [expr {$total / max($tiles, 1)}] $worst $crowded]
}

set file [open $out/3_place_channel.rpt w]
foreach {name area} [list channel $channel mouth $channel_mouth] {
    set line [format "%-8s %s um: %s" $name $area [usage_in $out/3_place_congestion.csv $area]]
    puts $file $line
    progress $line
}
close $file
