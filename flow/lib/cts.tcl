# Clock tree stage

set stage cts
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/scan_order.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/stage_figures.tcl

open_stage $out/3_place.odb
read_constraints $flow_sdc

# build the trees and hang the SRAMs on them
source flow/$design/clock.tcl

# order the chains along the tree
# Chains stitched by location alone join flops on different branches of the tree, and
# a third of the scan inputs then needed hold buffers. Neighbours on one leaf net share
# the whole tree above it, so their shift paths meet hold without any.
progress "ordering the scan chains along the tree"
set chain_groups [reorder_scan_chains $sync_first_stage $out/scan_chains.tsv $out/4_cts_scan_chains.tsv]
dict for {chain groups} $chain_groups {
    lassign $groups gates leaves
    progress "chain $chain: $leaves leaf nets under $gates clock gates"
}

# legalize the tree and the SRAM clock buffers
progress "detailed placement of the tree"
global_connect
detailed_placement

# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again, on estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $flow_sdc

proc sram_inputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "clk" && [$pin getNet] ne "NULL"} {
                lappend pins [$inst getName]/[[$pin getMTerm] getName]
            }
        }
    }
    return $pins
}

# Pins are looked up by name, since get_pins takes the brackets of a register's name
# as a pattern.
proc hold_misses {pins} {
    set found [lmap name $pins {sta::find_pin [string map {\\ ""} $name]}]
    set paths [find_timing_paths -to $found -scenes fast -path_delay min -slack_max 0 \
        -group_path_count [llength $pins] -endpoint_path_count 1]
    return [llength $paths]
}

# Hold repair puts its buffers anywhere on the way from a staging flop to an SRAM input,
# also ahead of the sequencer's buffers and inverters. Count each one once, walking back
# from every input through buffers and inverters.
proc hold_buffers_at {pins} {
    set found {}
    foreach name $pins {
        set net [[[ord::get_db_block] findITerm $name] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                break
            }
            if {[string match hold* [$inst getName]]} {
                dict set found [$inst getName] 1
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    return [dict size $found]
}

proc scan_inputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend pins [$inst getName]/SI
        }
    }
    return $pins
}

# figures before repair
set sram_pins [sram_inputs]
set scan_pins [scan_inputs]
stage_figures 4_cts_before [dict create sram_hold_misses [hold_misses $sram_pins] \
    scan_hold_misses [hold_misses $scan_pins]]

# repair setup at SS and hold at FF
progress "repairing setup"
repair_timing -setup -setup_margin $cts_setup_margin_ps
progress "repairing hold"
repair_timing -hold -hold_margin $cts_hold_margin_ps

# legalize
progress "detailed placement"
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report and check
set extra [dict create \
    sram_hold_misses [hold_misses $sram_pins] \
    sram_inputs [llength $sram_pins] \
    sram_hold_buffers [hold_buffers_at $sram_pins] \
    scan_hold_misses [hold_misses $scan_pins] \
    scan_hold_buffers [hold_buffers_at $scan_pins] \
    hold_buffers [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]] \
    clock_pin_slew_ps [format %.1f [clock_pin_slew]] \
    port_skew_ss_ps [format %.1f [port_register_skew slow]] \
    port_skew_ff_ps [format %.1f [port_register_skew fast]]]
stage_figures 4_cts $extra

set file [open $out/4_cts_sram_clocks.rpt w]
puts $file [format "%-22s %-34s %10s %10s" sram clock_net ss_ps ff_ps]
puts $file [format "%-22s %-34s %10.1f %10.1f" "flops' mean" "" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
foreach {role pin net} $sram_clock_report {
    puts $file [format "%-22s %-34s %10.1f %10.1f" $role $net [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
close $file

require "unconstrained endpoints" [check_unconstrained]
require "SRAM placement" [check_macros]
require "supply pins" [check_supply_pins]

# save
write_db $out/4_cts.odb.tmp
progress "database written"
