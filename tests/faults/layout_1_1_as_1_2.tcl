# deliberate test bug: the release 1.2 build holds the final layout and parasitics of release 1.1, with its stock clock tree and hold repair
# expected failure: on the 1.2 build, python3 scripts/hold_buffers.py --max 1500 counts 1.1's hold buffers, and python3 scripts/clock_trees.py with the clock plan's limits on buffers, dummy loads and OCV cost finds 1.1's

set source build/mokolo_sgm_1_1
set target build/mokolo_sgm_1_2

# put the 1.1 layout in place of 1.2's
# Each file is deleted before the copy, so that a copy linked to the build it came from is not written through.
foreach name {6_final.odb 6_final.spef} {
    if {![file isfile $source/$name]} {
        error "no $source/$name"
    }
    file delete -force $target/$name
    file copy $source/$name $target/$name
}
puts "$target holds the final layout and parasitics of $source"
