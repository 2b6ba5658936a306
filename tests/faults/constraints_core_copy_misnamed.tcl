# deliberate test bug: the crossing exception of the 1.1 functional constraints names the CONF_MIN core copy u_regs.cfg_confmin*
# expected failure: python3 scripts/clock_trees.py on the 1.1 build, which reads the patched constraints, reports the pattern that matches nothing

set sdc build/mokolo_sgm_1_1/src/constraints/mokolo_sgm.func.sdc
set file [open $sdc]
set text [read $file]
close $file

if {[string first "u_regs.cfg_conf_min*" $text] < 0} {
    error "no u_regs.cfg_conf_min* in $sdc"
}
set text [string map {u_regs.cfg_conf_min* u_regs.cfg_confmin*} $text]

set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "core copy pattern misnamed in $sdc"
