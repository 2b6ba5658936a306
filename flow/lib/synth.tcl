# Synthesis

yosys -import
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)

proc progress {text} {
    puts "synth: $text"
    flush stdout
}

proc selected {pattern} {
    return [split [string trim [tee -q -s result.string select -list {*}$pattern]] "\n"]
}

# read the kit as black boxes
progress "reading [llength $lib_slow] cell and [llength $macro_libs] macro libraries"
foreach lib [concat $lib_slow $macro_libs] {
    read_liberty -lib $lib
}

# elaborate the RTL
progress "elaborating $design from [expr {[llength $rtl_files] + 1}] files"
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design $rtl_package {*}$rtl_files
hierarchy -check -top $design
chformal -remove
delete t:\$print t:\$check

# keep one module for each unit of the top
# Every other level is flattened into its unit, so cell names carry the unit's instance name.
# ABC then maps each unit on its own, and a path across units is left to the placer's repair.
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod $design/c:* %M]] "\n"] {
    set module [string trimleft $module \\]
    if {[string match sgm_sram* $module] || [rtlil::has_attr -mod $module blackbox]} {
        continue
    }
    lappend units $module
    setattr -mod -set keep_hierarchy 1 $module
}
progress "units: [join $units {, }]"
flatten

# map arrays to flops, one element per word
# The memory pass inside synth joins the write ports of lanes into wide words, so that
# u_sum.pair_left[1] would hold lanes 4 to 7 under the name of the RTL's lane 1. Mapping
# here, without widening, keeps the RTL's element names on the flops.
progress "mapping arrays"
yosys proc
memory -nowiden

# run generic synthesis
progress "generic synthesis"
synth -top $design -noabc -run begin:check
opt -purge

# gate the clocks of enable groups
# SE is tied low here and moved to scan_en when the scan flops go in.
progress "clock gating with $clock_gate_cell"
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# name flops after their outputs
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# map flops
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
progress "mapping flops"
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# map logic for delay at SS
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver_cell"
puts $file "set_load $abc_load_ff"
close $file
set liberty_args {}
foreach lib $lib_slow {
    lappend liberty_args -liberty $lib
}
progress "mapping logic with ABC for $clock_period_ps ps"
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# report cells and area by unit
set stat_args {}
foreach lib [concat $lib_slow $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $out/1_synth_stat.rpt stat -top $design {*}$stat_args

proc unit_summary {module} {
    global stat_args
    set text [tee -q -s result.string stat {*}$stat_args =$module/t:*_ASAP7_75t_*]
    set summary [dict create cells 0 flops 0 gates 0 slvt 0 area 0.0]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\d+)\s+\S+\s+(\S+_ASAP7_75t_(\S+))$} $line -> count cell flavour]} {
            dict incr summary cells $count
            if {[string match DFF* $cell] || [string match SDF* $cell]} { dict incr summary flops $count }
            if {[string match ICG* $cell]} { dict incr summary gates $count }
            if {$flavour eq "SL"} { dict incr summary slvt $count }
        }
        regexp {Chip area for module '.*': (\S+)} $line -> area
    }
    if {[info exists area]} {
        dict set summary area $area
    }
    return $summary
}

set table [open $out/1_synth_units.rpt w]
set header [format "%-16s %8s %7s %6s %10s" unit cells flops gates area_um2]
puts $table $header
progress $header
set totals [dict create cells 0 flops 0 gates 0 slvt 0 area 0.0]
foreach module $units {
    set name [lindex [split $module .] end]
    set summary [unit_summary $module]
    dict for {key value} $summary {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
    set line [format "%-16s %8d %7d %6d %10.1f" $name {*}[dict values [dict remove $summary slvt]]]
    puts $table $line
    progress $line
}
set line [format "%-16s %8d %7d %6d %10.1f" total {*}[dict values [dict remove $totals slvt]]]
puts $table $line
progress $line
set slvt_pct [expr {100.0 * [dict get $totals slvt] / [dict get $totals cells]}]
set line [format "SLVT cells %d of %d (%.1f%%, limit %.0f%%)" [dict get $totals slvt] [dict get $totals cells] $slvt_pct $slvt_limit_pct]
puts $table $line
close $table
progress $line
if {$slvt_pct > $slvt_limit_pct} {
    error "SLVT share is over the limit"
}

# give every cell a public name before the units are dissolved
# Without this, writing the flat netlist renumbers them and the unit is lost.
progress "naming cells"
foreach unit $units {
    yosys cd $unit
    set count 0
    foreach cell [selected c:\$*] {
        yosys rename [lindex [split $cell /] end] _${count}_
        incr count
    }
    yosys cd
}
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# tie constants and buffer feedthroughs
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# check and write
tee -q -o $out/1_synth_check.rpt check -mapped -assert
set final [unit_summary $design]
tee -q -o $out/1_synth_area.rpt stat {*}$stat_args
set line [format "flat netlist: %d cells, %d flops, %d clock gates, %.1f um2 of standard cells" \
    [dict get $final cells] [dict get $final flops] [dict get $final gates] [dict get $final area]]
set table [open $out/1_synth_units.rpt a]
puts $table $line
close $table
progress $line
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
progress "netlist written"
