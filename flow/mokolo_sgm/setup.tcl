# Mokolo-SGM block settings

set design mokolo_sgm
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM

# sources
set rtl_package rtl/sgm_pkg.sv
set rtl_files [lsort [lsearch -all -inline -not -exact [glob rtl/*.sv] $rtl_package]]

# cell libraries
# LVT is named first, so flops, clock gates, ties and clock buffers come from LVT.
set vt_flavours {LVT RVT SLVT}
set vt_suffixes {L R SL}
set slvt_limit_pct 35.0

proc kit_liberty {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set lib_slow [kit_liberty SS]
set lib_fast [kit_liberty FF]
set lib_typical [kit_liberty TT]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_suffixes {format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $kit $vt}]

# memories
set macro_masters {fakeram7_256x256 fakeram7_256x32}
set macro_libs [lmap master $macro_masters {format %s/%s.lib $lib_dir $master}]
set macro_lefs [lmap master $macro_masters {format %s/lef/%s.lef $kit $master}]

# The fakeram views are typical only, so their cells take 10% derates.
set macro_derate 0.10

# synthesis
set clock_period_ps 941
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG*}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# constraints
set flow_sdc constraints/mokolo_sgm.flow.sdc
set mode_sdcs {func constraints/mokolo_sgm.func.sdc shift constraints/mokolo_sgm.shift.sdc}

# floorplan
set site asap7sc7p5t
# The outline is fixed at RTL freeze. The trial netlist sized it at 53% utilization
# and an aspect of about 1.26 (specification, Floorplan); the floorplan now only
# reports the utilization that the netlist gives in it.
set core_width 235.440
set core_height 189.000
set channel_width 50.0
set macro_halo 2.0
# The lower SRAM of each column stands ten M4 pitches below the upper one. Stacked flush,
# the upper SRAM's lowest pin met the lower SRAM's edge, and the route left an M4
# spacing marker at both joins.
set sram_stack_gap 0.48
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Partial blockages at the SRAM pin faces keep room for the input hold buffers.
set pin_face_depth 10.0
set pin_face_density 50

# power grid
set bump_pitch 50.0
set bump_pad 16.0
set m7_pitch 10.8
set m8_pitch 25.0
set ir_limit_pct 3.0

# Drop is read at the typical supply, as sign-off reads it.
set supply_voltage 0.70
set macro_power_w {fakeram7_256x256 0.009 fakeram7_256x32 0.002}

# placement
set place_density 0.60
set setup_margin_ps 0
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 16
set scan_chain_clocks {clk 15 pclk 1}
set scan_max_flops 640
set scan_flop_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage *.stage1*
