# Mokolo-SGM power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps run on the SoC's bump pitch, a pair over each SRAM column.
set top_width 1.6
set pair_spacing [expr {$sram_width / 2}]
set column_centre [expr {$sram_width / 2}]
set m9_offset [expr {$column_centre - $pair_spacing / 2 - $top_width / 2}]
set m9_straps {}
set strap_x [expr {$margin + $m9_offset + $top_width / 2}]
for {set x $strap_x} {$x < $core_right} {set x [expr {$x + $bump_pitch}]} {
    lappend m9_straps VDD $x VSS [expr {$x + $pair_spacing}]
}
set east_covered 0
foreach {net x} $m9_straps {
    if {$x > $east_x + $top_width && $x < $core_right - $top_width} {
        incr east_covered
    }
}
if {$east_covered < 2} {
    error "the M9 straps miss the east SRAM column at a $bump_pitch um pitch"
}

# The M8 straps run at half the bump pitch, VDD and VSS alternating, so that every M7
# strap meets one of its own rail within 12.5 um. At the bump pitch the drop was twice
# the limit.
set m8_offset [expr {$m8_pitch / 4 - $top_width / 2}]

# build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$m8_pitch / 2 - $top_width}] \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$pair_spacing - $top_width}] \
    -pitch $bump_pitch -offset $m9_offset

# Cut pitches keep the vias above M6 within the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# join the SRAMs' M4 supply pins to the M5 straps over them
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The kit's M8 and M9 carry no resistance, which the drop analysis refuses.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# Feed points lie on each M9 strap under its bump pads, a pad every pitch along the strap,
# with the VSS pads half a pitch above the VDD pads. Each pad feeds its strap at squares
# as wide as the strap, over the pad's length. The straps are taken from the grid as
# drawn, since pdngen puts the ground strap of each pair first.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set drawn_straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                lappend drawn_straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            }
        }
    }
}
set feed_points {}
foreach {net x} $drawn_straps {
    set first [expr {$margin + ($net eq "VDD" ? $bump_pitch / 4 : 3 * $bump_pitch / 4)}]
    for {set pad_y $first} {$pad_y - $bump_pad / 2 < $core_top} {set pad_y [expr {$pad_y + $bump_pitch}]} {
        set y [expr {$pad_y - ($bump_pad - $top_width) / 2}]
        for {set step 0} {$step * $top_width < $bump_pad} {incr step} {
            set point_y [expr {$y + $step * $top_width}]
            if {$point_y + $top_width / 2 <= $core_top} {
                dict lappend feed_points $net [list $x $point_y $top_width]
            }
        }
    }
}
