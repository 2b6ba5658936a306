# deliberate test bug: the top path's register-file clock gates are bypassed, so its 1,024 entry flops run on clk
# expected failure: python3 scripts/rf_report.py finds the gated share under 90%

set database build/mokolo_sgm/6_final.odb
read_db $database
set block [ord::get_db_block]

# move the loads of every gated clock of the top path's file onto the free-running clock
# The routed wires and the parasitics file stay as they were, so the moved pins keep their old
# wiring. The gating share is read from the connectivity alone, which is all this fault needs.
set moved 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![string match u_path_top.u_rf.* [$gate getName]]} {
        continue
    }
    set free [[$gate findITerm CLK] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    foreach pin [$gated getITerms] {
        if {[$pin getInst] ne $gate} {
            $pin disconnect
            $pin connect $free
            incr moved
        }
    }
}
if {$moved == 0} {
    error "no register-file clock gate of the top path in $database"
}

write_db $database
puts "$moved clock pins moved to the free-running clock"
