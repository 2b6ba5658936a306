# Mokolo-SGM release 1.2 floorplan
#
# The outline, the macro places, the pins and their order are those of 1.0 and 1.1, so the
# 1.0 floorplan script runs unchanged.

source [file join $release_1_0_flow floorplan.tcl]
