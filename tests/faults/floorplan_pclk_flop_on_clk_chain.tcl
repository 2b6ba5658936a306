# deliberate test bug: a pclk flop of chain 15 is restitched into the middle of chain 0 of the release 1.1 layout
# expected failure: python3 scripts/check_floorplan.py --scan-only on the 1.1 final database finds chain 0 clocked by clk and pclk

set build build/mokolo_sgm_1_1
set database $build/6_final.odb
read_db $database
set block [ord::get_db_block]

# read the chain order of the ECO
set file [open $build/scan_chains.tsv]
set chains [dict create]
foreach line [lrange [split [read $file] "\n"] 1 end] {
    lassign [split $line "\t"] chain position clock instance
    if {$instance ne ""} {
        dict lappend chains $chain $instance
    }
}
close $file

proc find_flop {block name} {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        set flop [$block findInst [string map {\[ \\[ \] \\]} $name]]
    }
    if {$flop eq "NULL"} {
        error "no instance $name in the database"
    }
    return $flop
}

# pick the middle flop of chain 15 and the one after the middle of chain 0
foreach chain {0 15} {
    if {![dict exists $chains $chain] || [llength [dict get $chains $chain]] < 3} {
        error "chain $chain is missing or too short in $build/scan_chains.tsv"
    }
}
set pclk_chain [dict get $chains 15]
set middle [expr {[llength $pclk_chain] / 2}]
set moved [find_flop $block [lindex $pclk_chain $middle]]
set after_moved [find_flop $block [lindex $pclk_chain [expr {$middle + 1}]]]
set clk_chain [dict get $chains 0]
set target [find_flop $block [lindex $clk_chain [expr {[llength $clk_chain] / 2}]]]

# take the flop out of chain 15 and put it ahead of the target on chain 0
# Only SI pins move, so every scan buffer stays with the net it drives.
set moved_in [[$moved findITerm SI] getNet]
set moved_out [[$after_moved findITerm SI] getNet]
set target_in [[$target findITerm SI] getNet]
foreach {flop net} [list $after_moved $moved_in $moved $target_in $target $moved_out] {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
}

write_db $database
puts "[$moved getName] now shifts into [$target getName] on chain 0"
