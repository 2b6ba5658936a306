# Mokolo-SGM floorplan

set block [ord::get_db_block]
set site_width 0.054

# The core's north edge lies on a multiple of 2.16 um from the die origin, where rows
# (0.27 um) and M4 tracks (0.048 um) meet, so the SRAMs flush with it have every pin on
# an M4 track. A margin of four rows keeps the outer rails inside the die.
set height_grid 2.16
set margin 1.08

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# find the SRAMs and their roles
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_sram_(top_left|top_right|top)_(low|high)\.} $name -> path half]} {
        dict set srams $path $half $inst
    } elseif {[string match u_sram_winner.* $name]} {
        dict set srams winner $inst
    } else {
        error "unexpected macro $name"
    }
}
foreach path {top_left top top_right} {
    foreach half {low high} {
        if {![dict exists $srams $path $half]} {
            error "no $half SRAM for the $path path"
        }
    }
}
set cost_sram [dict get $srams top low]
set sram_width [microns [[$cost_sram getMaster] getWidth]]
set sram_height [microns [[$cost_sram getMaster] getHeight]]
set winner_sram [dict get $srams winner]
set winner_width [microns [[$winner_sram getMaster] getWidth]]

# size the core from the cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_top [expr {$margin + $core_height}]
set width $core_width
set height $core_height
set aspect [expr {$width / $height}]
progress [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, aspect %.2f, utilization %.1f%%" \
    $cell_area $macro_area $width $height $aspect [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
if {abs($core_top / $height_grid - round($core_top / $height_grid)) > 1e-6} {
    error "core top $core_top is off the [format %.2f $height_grid] um grid"
}
if {$aspect < 1.0 || $aspect > 1.6} {
    error "aspect $aspect is outside 1 to 1.6"
}

# make the die, rows and tracks
set core_right [expr {$margin + $width}]
set die [format "0 0 %.3f %.3f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
set core [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
initialize_floorplan -die_area $die -core_area $core -site $site
source $kit/openRoad/make_tracks.tcl

# stack the column SRAMs under the top row
# The east column leaves less than a site to the core's east edge, so no row fits there.
set top_y [expr {$core_top - $sram_height}]
set low_y [expr {$top_y - $sram_height - $sram_stack_gap}]
set east_x [expr {$margin + [snap_down [expr {$width - $sram_width}] $site_width]}]
set strip_top [expr {$low_y - $macro_halo}]
set pair_x [expr {$margin + round((($width - $channel_width) / 2 - $sram_width) / $site_width) * $site_width}]
set pair_right_x [expr {$pair_x + round(($sram_width + $channel_width) / $site_width) * $site_width}]
set side_gap [expr {$pair_x - $margin - $sram_width}]
progress [format "top pair channel %.2f um, side gaps %.2f um, strip under the columns %.2f um" \
    [expr {$pair_right_x - $pair_x - $sram_width}] $side_gap [expr {$strip_top - $margin}]]

# Pins are all on the SRAM's west edge in R0, so MY faces them east.
set placements [list \
    [dict get $srams top_left low]   $margin       $top_y MY \
    [dict get $srams top_left high]  $margin       $low_y MY \
    [dict get $srams top_right low]  $east_x       $top_y R0 \
    [dict get $srams top_right high] $east_x       $low_y R0 \
    [dict get $srams top low]        $pair_x       $top_y MY \
    [dict get $srams top high]       $pair_right_x $top_y R0]

# put the winner SRAM at the south edge beside the centre, facing west
set winner_x [expr {$margin + round(($width / 2) / $site_width) * $site_width}]
# Lift it onto the M4 track grid, since the core's south edge lies half a track off it.
set winner_y [expr {ceil($margin / 0.048 - 1e-6) * 0.048}]
lappend placements $winner_sram $winner_x $winner_y R0

# place the SRAMs
foreach {inst x y orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# keep room for hold buffers at every pin face
foreach {inst x y orientation} $placements {
    set box [$inst getBBox]
    set depth [ord::microns_to_dbu [expr {$macro_halo + $pin_face_depth}]]
    if {$orientation eq "MY"} {
        set face_x1 [$box xMax]
        set face_x2 [expr {$face_x1 + $depth}]
    } else {
        set face_x2 [$box xMin]
        set face_x1 [expr {$face_x2 - $depth}]
    }
    set blockage [odb::dbBlockage_create $block $face_x1 [$box yMin] $face_x2 [$box yMax]]
    $blockage setMaxDensity $pin_face_density
}

# place the pins by side
proc ports_in_order {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

proc pin_span {pins side from to} {
    set_io_pin_constraint -pin_names $pins -region [format "%s:%.3f-%.3f" $side $from $to] -group -order
}

set cost_pins [concat [ports_in_order {cost_valid cost_ready cost_stripe cost_row_end}] [ports_in_order cost_data*]]
set dsp_pins [concat [ports_in_order {dsp_ready dsp_valid dsp_stripe dsp_row_end}] [ports_in_order dsp_data*]]
pin_span $cost_pins left [expr {$margin + 1.0}] [expr {$strip_top - 1.0}]
pin_span $dsp_pins right [expr {$margin + 1.0}] [expr {$strip_top - 1.0}]

# The APB pins sit west of the winner SRAM and the core clock, reset and scan enable east
# of it. The scan pins of the core chains spread along the rest of the south edge, in the
# order of the stripes that the chains are stitched in.
set apb_pins [concat [ports_in_order {apb_psel apb_penable apb_pwrite}] [ports_in_order apb_paddr*] \
    [ports_in_order apb_pwdata*] [ports_in_order {apb_pready apb_pslverr}] [ports_in_order apb_prdata*]]
set pclk_chain [expr {$scan_chains - 1}]
pin_span $apb_pins bottom [expr {$winner_x - 44.0}] [expr {$winner_x - 10.0}]
pin_span [list pclk presetn scan_in\[$pclk_chain\] scan_out\[$pclk_chain\]] bottom \
    [expr {$winner_x - 9.0}] [expr {$winner_x - 3.0}]
set winner_end [expr {$winner_x + $winner_width}]
pin_span {clk rst_n scan_en} bottom [expr {$winner_end + 4.0}] [expr {$winner_end + 8.0}]

set free_spans [list [expr {$margin + 2.0}] [expr {$winner_x - 46.0}] [expr {$winner_end + 10.0}] [expr {$core_right - 2.0}]]
set free_length 0.0
foreach {from to} $free_spans {
    set free_length [expr {$free_length + $to - $from}]
}
set core_chains [expr {$scan_chains - 1}]
set step [expr {$free_length / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set offset [expr {($chain + 0.5) * $step}]
    foreach {from to} $free_spans {
        if {$offset <= $to - $from} {
            set pin_x [expr {$from + $offset}]
            break
        }
        set offset [expr {$offset - ($to - $from)}]
    }
    pin_span [list scan_in\[$chain\] scan_out\[$chain\]] bottom [expr {$pin_x - 1.5}] [expr {$pin_x + 1.5}]
}
place_pins -hor_layers M4 -ver_layers M5

# cut rows at the SRAMs and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
