# deliberate test bug: one scan flop in the middle of chain 3 loses its scan enable
# expected failure: python3 scripts/scan_shift.py finds scan_out[3] wrong

set database build/mokolo_sgm/3_place.odb
read_db $database
set block [ord::get_db_block]

# find the middle flop of chain 3 in the flow's order file
set file [open build/mokolo_sgm/scan_chains.tsv]
set flops {}
foreach line [lrange [split [read $file] "\n"] 1 end] {
    lassign [split $line "\t"] chain position clock instance
    if {$chain eq "3"} {
        lappend flops $instance
    }
}
close $file
if {[llength $flops] == 0} {
    error "chain 3 is not in the order file"
}
set name [lindex $flops [expr {[llength $flops] / 2}]]
set flop [$block findInst $name]
if {$flop eq "NULL"} {
    set flop [$block findInst [string map {\[ \\[ \] \\]} $name]]
}
if {$flop eq "NULL"} {
    error "no instance $name in $database"
}

[$flop findITerm SE] disconnect
write_db $database
puts "[$flop getName] has no scan enable"
