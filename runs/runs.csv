run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
first_synthesis,synth,,,,,,5659,36354,2d35663+
floorplan_grid_m8_50,floorplan,,,,,,6533,36676,2d35663+
floorplan_grid_m8_25,floorplan,,,,,,6477,36546,8e710a9
first_place_scan_en_470,place,-664.7,-2478123.8,,,,,,183803c+
first_place,place,10.6,0,-11.3,0,,6713,37572,8e710a9
first_signoff,signoff,40.5,0,-2.4,0,2,7570,48007,9238dbf+
routed_hold_fifth,signoff,44.4,0,-5.0,0,0,7519,47276,5269e74+
routed_hold_sixth,signoff,74.1,0,4.1,0,0,7521,47296,5269e74+
scan_order_stitched,route,23.1,0,1.1,0,0,7798,49411,353cbb6
freeze_signoff,signoff,23.5,0,3.9,0,0,7520,45593,200e0b0
release_1_0,signoff,21.1,0,3.3,0,0,7520,45595,596626f
eco_1_1_first,route,16.9,0,3.1,0,0,7548,45806,06349ef
release_1_1_first,signoff,20.7,0,3.1,0,0,7548,45806,06349ef
eco_1_1_second,route,-21.2,-21,-45.9,0,0,7548,45806,68d9dfc
eco_1_1_fourth,route,17.4,0,3.2,0,0,7549,45811,b4a3a79
eco_1_1_fifth,route,17.4,0,3.2,0,0,7549,45812,38e7caf
release_1_1_fifth,signoff,18.0,0,3.2,0,0,7549,45812,1b56221
eco_1_1,route,17.4,0,3.2,0,0,7549,45809,551dbe9
release_1_1,signoff,18.0,0,3.2,0,0,7549,45809,73b4136
clock_plan_1_2_cts2,cts,9.9,0,10.0,,,6959,39609,7d75801
release_1_2_first,route,32.0,0,-6.1,0,0,6965,39675,7d75801
release_1_2_first_hold,route,32.0,0,4.5,0,0,6971,39757,fa9b937
release_1_2_first_recovery,route,32.1,0,4.5,0,0,6971,39757,0722ebf
release_1_2_dev,route,23.7,0,5.0,0,0,6967,39711,84b8ce8
release_1_2,signoff,23.7,0,5.0,0,0,6967,39711,43ce4e1
dev_sequencer_1_2_first,route,25.0,0,2.7,0,0,6833,39516,9a72260
dev_sequencer_1_0,signoff,38.9,0,3.5,0,0,7469,44779,81741ae
dev_sequencer_1_2,signoff,38.6,0,2.5,0,0,6833,39521,81741ae
dev_sequencer_1_1,signoff,35.2,0,2.5,0,0,7498,44995,fc3b179
rebuild_sequencer_1_0,signoff,38.9,0,3.5,0,0,7469,44779,fc3b179
rebuild_sequencer_1_1,signoff,35.2,0,2.5,0,0,7498,44995,fc3b179
rebuild_sequencer_1_2,signoff,38.6,0,2.5,0,0,6833,39521,fc3b179
dev_trim_first_1_2,signoff,38.3,0,2.6,0,0,6833,39521,ce0a298+
dev_trim_1_2,hold,41.6,0,3.1,0,0,6834,39522,615bb53
release_trim_1_0,signoff,38.9,0,3.5,0,0,7469,44779,615bb53
release_trim_1_1,signoff,35.2,0,2.5,0,0,7498,44995,615bb53
release_trim_1_2,signoff,38.8,0,3.1,0,0,6834,39522,615bb53
