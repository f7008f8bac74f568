# PATHS
set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
if {[info exists ::env(BUILD_DIR)]} {
    set build $::env(BUILD_DIR)
}
set threads 12
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ram_lef $platform/lef/fakeram7_256x34.lef
set ram_lib $platform/lib/NLDM/fakeram7_256x34.lib
set ram_master fakeram7_256x34

proc cell_libs {corner vt} {
    set dir $::platform/lib/NLDM
    return [list \
        $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}

# Fractional-drive cells are barred as in the platform; scan flops and clock
# gates are placed by the flow and by the wrappers only. DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# SYNTHESIS
set clock_period_ps 909
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set die_width 219.456
set die_height 164.700
set notch_x 0.60
set notch_y 0.55
set core_margin 1.08
set sram_start 0.40
set sram_channel 10.0
set sram_halo 1.0
set scan_master_of {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# SPARE CELLS
# One group of each kind on a regular pattern over the L, for metal-only
# ECOs. Every input of a spare gate or flop is tied low by a tie cell of its
# group, with at most spare_tie_loads pins on a tie.
set spare_prefix spare_
set spare_cells {
    INVx1_ASAP7_75t_L inv 4
    NAND2x1_ASAP7_75t_L nand 3
    NOR2x1_ASAP7_75t_L nor 3
    AOI21x1_ASAP7_75t_L aoi 1
    OAI21x1_ASAP7_75t_L oai 2
    AO22x1_ASAP7_75t_L mux 2
    XOR2x2_ASAP7_75t_L xor 1
    XNOR2x2_ASAP7_75t_L xnor 2
    BUFx12f_ASAP7_75t_L buf 1
    SDFHx1_ASAP7_75t_L flop 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads 16
set spare_pitch 25.0
set spare_reach 25.0
set spare_group_width 3.24
set spare_clock_keepout 10.0

# PINS
set pin_layer_west M4
set pin_layer_south M5
set clk_core_height 0.35
set lane_pairs 4
set entries_per_beat 16

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m8_width 0.120
set m8_pitch 10.80
set m9_width 0.480
set m9_pitch 8.00

# PLACEMENT
set place_density 0.62
set signal_layers {M2 M7}
set clock_layers {M6 M7}
set scan_chains 16
set synchronizer_first *.first_stage$*
