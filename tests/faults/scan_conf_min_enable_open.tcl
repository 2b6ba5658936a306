# deliberate test bug: a CONF_MIN flop that the ECO put on chain 15 loses its scan enable
# expected failure: on the 1.1 final database, python3 scripts/scan_shift.py finds scan_out[15] wrong and python3 scripts/scan_en_timing.py finds the flop's SE pin untimed

set build build/mokolo_sgm_1_1
set database $build/6_final.odb
read_db $database
set block [ord::get_db_block]

# find the first CONF_MIN flop of chain 15 in the ECO's chain order
set file [open $build/scan_chains.tsv]
set name ""
foreach line [lrange [split [read $file] "\n"] 1 end] {
    lassign [split $line "\t"] chain position clock instance
    if {$chain eq "15" && [string match *conf_min* $instance]} {
        set name $instance
        break
    }
}
close $file
if {$name eq ""} {
    error "no CONF_MIN flop on chain 15 in $build/scan_chains.tsv"
}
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
