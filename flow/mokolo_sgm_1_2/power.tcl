# Mokolo-SGM release 1.2 power grid
#
# The grid, its M8 and M9 straps and their feed points under the SoC's bump pads are the
# SoC's and stay exactly as in 1.0 and 1.1 (specification, Release 1.2), so the 1.0 grid
# script runs unchanged.

source [file join $release_1_0_flow power.tcl]
