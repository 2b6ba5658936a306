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

# repair the ECO's own misses
# Setup is repaired on the new cells alone, with every start cell and untouched net held.
# A threshold swap keeps the cell's footprint and pins, so its wires stay as routed. A
# hold miss under 5 ps at FF or SS, the margin of the 1.0 repair on the routed wires, gets
# a hold buffer before its endpoint, and its nets are routed again.
set setup_margin_ps 5.0
set hold_margin_ps 5.0
set hold_cell BUFx2_ASAP7_75t_R
set hold_chain_limit 12
set hold_count 0

# worst hold slack at one endpoint over both corners
# The new buffers' nets have no parasitics until they are routed, which makes each buffer
# look faster than it will be, so the chain comes out long enough.
proc worst_hold {name} {
    set worst 1e30
    foreach scene {fast slow} {
        sta::with_output_to_variable text [list report_checks -scenes $scene -path_delay min \
            -to [sta::find_pin $name] -format end]
        foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
            set worst [expr {min($worst, $slack)}]
        }
    }
    if {$worst == 1e30} {
        error "no hold path ends at $name"
    }
    return $worst
}
set swapped 0
set violations 0
set routed 0
for {set round 1} {$round <= 3} {incr round} {
    set setup_misses [eco_misses slow max $setup_margin_ps]
    set endpoints [dict create]
    foreach scene {fast slow} {
        foreach miss [eco_misses $scene min $hold_margin_ps] {
            lassign $miss name slack
            if {[$block findBTerm $name] eq "NULL"} {
                dict set endpoints $name [sta::find_pin $name]
            }
        }
    }
    progress "round $round: [llength $setup_misses] setup and [dict size $endpoints] hold endpoints under 5 ps"
    if {[llength $setup_misses] == 0 && [dict size $endpoints] == 0} {
        break
    }

    # swap and size the new cells on setup misses
    set masters [dict create]
    foreach inst $new_insts {
        dict set masters [$inst getName] [$inst getMaster]
    }
    if {[llength $setup_misses]} {
        foreach miss $setup_misses {
            progress "setup [lindex $miss 1] ps at [lindex $miss 0]"
        }
        set_dont_touch [get_cells *]
        set_dont_touch [get_nets *]
        unset_dont_touch [get_cells [lmap inst $new_insts {$inst getName}]]
        unset_dont_touch [get_nets [dict keys $touched]]
        repair_timing -setup -setup_margin $setup_margin_ps -skip_buffering -skip_pin_swap -skip_gate_cloning \
            -skip_size_down
        unset_dont_touch [get_cells *]
        unset_dont_touch [get_nets *]
        foreach inst $new_insts {
            set old [dict get $masters [$inst getName]]
            set master [$inst getMaster]
            if {$master eq $old} {
                continue
            }
            progress "[$inst getName] from [$old getName] to [$master getName]"
            incr swapped
            if {[$master getWidth] != [$old getWidth]} {
                foreach pin [$inst getITerms] {
                    touch [$pin getNet]
                }
            }
        }
    }

    # buffer the hold misses
    # Incremental routing takes the wires off every net of a cell that changes, swapped
    # ones too, so it starts only once the swaps are done and only when buffers need routes.
    if {[dict size $touched_now] && [dict size $endpoints] == 0} {
        error "setup repair changed the footprint of new cells, which this stage can't route"
    }
    if {[dict size $endpoints]} {
        global_route -start_incremental
    }
    dict for {name pin} $endpoints {
        for {set count 0} {[worst_hold $name] < $hold_margin_ps} {incr count} {
            if {$count == $hold_chain_limit} {
                error "$name still misses hold after $count buffers"
            }
            set db_pin [sta::sta_to_db_pin $pin]
            lassign [location [$db_pin getInst]] x y
            incr hold_count
            set buffer_name eco_hold$hold_count
            insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
            set buffer [$block findInst $buffer_name]
            lappend new_insts $buffer
            foreach buffer_pin [$buffer getITerms] {
                touch [$buffer_pin getNet]
            }
        }
        progress "$count hold buffers before $name, hold [format %.1f [worst_hold $name]] ps on bare new wires"
    }

    # route again only what moved or grew
    if {[dict size $touched_now]} {
        legalize_new_cells
        set violations [route_touched]
        write_db $out/5_route.odb.tmp
        time_routed $out/5_route.spef
        incr routed
    }
}
if {!$routed} {
    write_db $out/5_route.odb.tmp
    file copy -force $out/5_eco_routed.spef $out/5_route.spef
}
foreach {scene side} {slow max fast min slow min} {
    set misses [eco_misses $scene $side 0.0]
    if {[llength $misses]} {
        error "the ECO still misses $side timing at $scene after [expr {$round - 1}] rounds: [lindex $misses 0]"
    }
}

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

stage_figures 5_eco [dict create drc_violations $violations cells_added [llength $new_insts] \
    threshold_swaps $swapped rerouted_rounds $routed hold_buffers $hold_count touched_nets [dict size $touched] slew_misses [sta::max_slew_violation_count] \
    capacitance_misses [sta::max_capacitance_violation_count] \
    routed_setup_ss_ps [dict get $before setup_ss_ps] routed_hold_ff_ps [dict get $before hold_ff_ps]]
