# deliberate test bug: one register-file flop of the top path loses its scan enable, so its SE pin floats
# expected failure: python3 scripts/scan_en_timing.py finds an SE pin that scan_en does not reach

set database build/mokolo_sgm/6_final.odb
read_db $database
set block [ord::get_db_block]

# pick the first scan flop of the top path's register file by name
set names {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_path_top.u_rf.* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    error "no scan flop of the top path's register file in $database"
}
set flop [$block findInst [lindex [lsort $names] 0]]

# cut its SE pin off the scan_en tree
# The routed wire and the parasitics file stay as they were, and the pin is left without a net.
set pin [$flop findITerm SE]
set net [[$pin getNet] getName]
$pin disconnect
write_db $database
puts "[$flop getName]/SE is cut off $net"
