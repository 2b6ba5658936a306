# Release 1.1 repair on the extracted wires

set stage "eco repair"
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/stage_figures.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl

open_stage $out/5_eco_routed.odb
set block [ord::get_db_block]

# read the ECO's cells and nets
proc read_lines {file_name} {
    set file [open $file_name]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}
set new_insts [lmap name [read_lines $out/5_eco_cells.txt] {$block findInst $name}]
foreach name [read_lines $out/5_eco_nets.txt] {
    dict set touched $name [$block findNet $name]
}
set places [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $new_insts} {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}
progress "[llength $new_insts] new cells, [dict size $touched] touched nets"

# time on the ECO's extraction
foreach corner {slow fast} {
    read_spef -corner $corner $out/5_eco_routed.spef
}
set ::clock_tree_built 1
read_constraints $flow_sdc
set before [dict create setup_ss_ps [format %.1f [corner_slack slow max]] hold_ff_ps [format %.1f [corner_slack fast min]]]
progress "routed ECO: $before"

# The router's callbacks on a master swap need its grid, which a session that has not
# routed lacks (a swap then stopped the stage with SIGSEGV in the router), so the grid is
# built by an empty incremental round first.
global_route -start_incremental
global_route -end_incremental

# mend the ECO's remaining setup misses by threshold swaps of new cells
# The ECO stage repaired setup and hold before its one route. A setup miss left on the
# routed wires is mended here by taking the new logic cells on the worst path to the
# endpoint to SLVT. A swap keeps the cell's footprint and pins, so its wires and the extraction
# stay as they are. The swap is made on the database directly: repair_timing's own swaps
# took the wires off the swapped cells' nets (runs/release_1_1.rst). A hold miss can't be
# mended without a new route, which the routed database doesn't take; it stops the stage.
set setup_margin_ps 5.0
set swapped 0
set db [ord::get_db]
proc path_cells {endpoint} {
    sta::with_output_to_variable text [list report_checks -scenes slow -path_delay max \
        -to [sta::find_pin $endpoint] -format full]
    return [regexp -all -inline -line {^\s+\S+\s+\S+\s+[v^] (\S+)/\S+ \((\S+)\)$} $text]
}
for {set round 1} {$round <= 3} {incr round} {
    set setup_misses [eco_misses slow max $setup_margin_ps]
    progress "round $round: [llength $setup_misses] setup endpoints under $setup_margin_ps ps"
    if {[llength $setup_misses] == 0} {
        break
    }
    set round_swaps 0
    foreach miss $setup_misses {
        lassign $miss endpoint slack
        progress "setup $slack ps at $endpoint"
        foreach {line name master} [path_cells $endpoint] {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL" || $inst ni $new_insts || [regexp {^(SDF|DFF|ICG)} $master]
                || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
                continue
            }
            set faster [$db findMaster ${base}SL]
            if {$faster eq "NULL"} {
                continue
            }
            $inst swapMaster $faster
            progress "$name from $master to ${base}SL"
            incr swapped
            incr round_swaps
        }
    }
    if {$round_swaps == 0} {
        error "setup misses at [llength $setup_misses] ECO endpoints with no new cell left to swap: [lindex $setup_misses 0]"
    }
}
foreach {scene side} {slow max fast min slow min} {
    set misses [eco_misses $scene $side 0.0]
    if {[llength $misses]} {
        error "the ECO still misses $side timing at $scene: [lindex $misses 0]"
    }
}
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
if {$slew_misses || $capacitance_misses} {
    error "$slew_misses slew and $capacitance_misses capacitance misses on the routed ECO"
}
write_db $out/5_route.odb.tmp
file copy -force $out/5_eco_routed.spef $out/5_route.spef

# check that no start cell moved or changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        continue
    }
    lassign [dict get $places $name] place master
    if {[$inst getLocation] ne $place} {
        progress "$name moved from $place to [$inst getLocation]"
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        progress "$name sized from $master to [[$inst getMaster] getName]"
        incr resized
    }
}
if {$moved || $resized} {
    error "$moved start cells moved and $resized sized"
}

stage_figures 5_eco [dict create cells_added [llength $new_insts] threshold_swaps $swapped \
    touched_nets [dict size $touched] slew_misses $slew_misses capacitance_misses $capacitance_misses \
    routed_setup_ss_ps [dict get $before setup_ss_ps] routed_hold_ff_ps [dict get $before hold_ff_ps]]
