# Session setup

source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc progress {text} {
    puts "$::stage: $text"
    flush stdout
}

# read SDC and refuse any constraint that matches nothing
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "reading $file: $message"
    }
    set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $text]
    if {[llength $warnings]} {
        error "$file: [join $warnings "\n"]"
    }
}

# read the kit
progress "reading the kit"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Standard cells come first, so that SDC units are ps and fF, not the SRAM views' ns and pF.
define_corners slow fast
foreach lib [concat $lib_slow $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $lib_fast $macro_libs] {
    read_liberty -corner fast $lib
}

proc open_stage {database} {
    global kit dont_use_cells signal_layers clock_layers
    progress "reading $database"
    read_db $database
    source $kit/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
