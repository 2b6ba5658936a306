# deliberate test bug: the release 1.1 model flags a confidence equal to CONF_MIN as well as one below it
# expected failure: python3 -m pytest -q build/mokolo_sgm_1_1/src/tests/test_model.py fails the flag rule and every committed case

set model build/mokolo_sgm_1_1/src/model/sgm_model.py
set file [open $model]
set text [read $file]
close $file

# compare with <= in place of <
set rule {return int(confidence < conf_min)}
if {[string first $rule $text] < 0} {
    error "no flag rule '$rule' in $model"
}
set text [string map [list $rule {return int(confidence <= conf_min)}] $text]

set file [open $model w]
puts -nonewline $file $text
close $file
puts "flag rule in $model now takes confidence <= CONF_MIN"
