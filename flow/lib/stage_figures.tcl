# Figures of the stages after placement

proc corner_slack {scene side} {
    set worst 1e30
    foreach path_end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# Logic cells leave out the SRAMs, taps and fill. Utilization counts the SRAMs and taps.
proc cell_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set used_area [expr {$used_area + $area}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    return [dict create cells $cells cell_area_um2 [format %.0f $cell_area] \
        utilization_pct [format %.1f [expr {100.0 * $used_area / $core_area}]]]
}

# worst slew at the register clock pins over the loaded corners, in ps
proc clock_pin_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        foreach side {max min} {
            set slew [get_property $pin slew_$side]
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Write the stage's paths and figures, and print the figures. Extra figures come as a dict.
proc stage_figures {prefix extra} {
    global out
    set figures [dict create \
        setup_wns_ss_ps [format %.1f [corner_slack slow max]] \
        setup_tns_ps [format %.0f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        hold_ff_ps [format %.1f [corner_slack fast min]] \
        hold_ss_ps [format %.1f [corner_slack slow min]]]
    set figures [dict merge $figures [cell_figures] $extra]

    report_checks -scenes slow -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
        > $out/${prefix}_setup.rpt
    report_checks -scenes fast -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 \
        > $out/${prefix}_hold.rpt
    report_clock_skew -digits 1 > $out/${prefix}_skew.rpt
    worst_paths_by_unit 1000 $out/${prefix}_units.rpt

    set file [open $out/${prefix}_figures.rpt w]
    dict for {name value} $figures {
        puts $file "$name $value"
        progress "$name $value"
    }
    close $file
    return $figures
}

# Registers on port paths must sit near their clock's mean arrival. Return the worst
# distance in ps at one corner. The scan enable is left out, since every mode holds it.
proc port_register_skew {corner} {
    set registers {}
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|pclk|scan_en)$}]
    foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1] {
        dict set registers [get_full_name [[get_property $path_end endpoint] instance]] 1
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1000] {
        catch {dict set registers [get_full_name [[get_property $path_end startpoint] instance]] 1}
    }
    set worst 0.0
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set total 0.0
        dict for {pin corners} $pins {
            set total [expr {$total + [dict get $corners $corner]}]
        }
        set mean [expr {$total / [dict size $pins]}]
        dict for {pin corners} $pins {
            if {[dict exists $registers [get_full_name [$pin instance]]]} {
                set worst [expr {max($worst, abs([dict get $corners $corner] - $mean) * 1e12)}]
            }
        }
    }
    return $worst
}
