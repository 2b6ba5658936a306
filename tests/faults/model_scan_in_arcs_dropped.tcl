# deliberate test bug: the shift models at SS lose the setup and hold arcs of scan_in[0], as they did while the views stage held scan_en at 1 and chain 0 began behind a clock gate
# expected failure: python3 scripts/model_check.py finds a setup check at scan_in[0] in flat timing and none in the shift SS model

set build [expr {$argc ? [lindex $argv 0] : "build/mokolo_sgm"}]
set port {scan_in[0]}

# drop the port's timing groups from the late and the early model
foreach model [list $build/views/mokolo_sgm_shift_SS.lib $build/views/mokolo_sgm_shift_SS_early.lib] {
    set input [open $model]
    set lines [split [read $input] \n]
    close $input

    set kept {}
    set depth 0
    set skip 0
    set dropped 0
    foreach line $lines {
        if {!$depth && [string trim $line] ne "pin(\"$port\") \{"} {
            lappend kept $line
            continue
        }
        if {$depth == 1 && [string match "*timing() \{*" $line]} {
            set skip 1
            incr dropped
        }
        if {!$skip} {
            lappend kept $line
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 1} {
            set skip 0
        }
    }
    if {!$dropped} {
        error "$model has no timing group at $port"
    }

    set output [open $model.tmp w]
    puts -nonewline $output [join $kept \n]
    close $output
    file rename -force $model.tmp $model
    puts "$model: $dropped timing groups of $port dropped"
}
