set design garonne_sic

# kit
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# technology and cell abstracts of the kit's flow platform, whose via rule names the sign-off reads
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
# cell timing from the kit platform's Liberty, which sign-off reads: the kit's later revision gives
# pin capacitance ranges that read hold about 12 ps and setup about 40 ps worse than sign-off
set cell_lib(slow) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_dir $kit_ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
# the memories are characterized at -55 C for the fast corner, the cells at -40 C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
# parasitics: the extraction rules that sign-off reads, and its corners, which scale capacitance by 12%
# and keep resistance nominal; flow/rc.tcl holds the estimates derived from these rules and the LEF
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88}
set signal_estimate_layers {Metal2 Metal3 Metal4}
set clock_estimate_layers {Metal5}
set site CoreSite
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_fill_* sg13g2_decap_*
}

# layers
set signal_layers Metal2-TopMetal1
set top_routing_layer TopMetal1
# the kit's own track pitches miss the cell grid, so Metal1 to Metal5 get the site width and a ninth of the row height
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# the adjustments keep tracks free on the crowded lower layers, which shortens detailed routing.
# TopMetal1 gets none: at its 2.28 um pitch a gcell holds three tracks, so any cut takes a whole one
# (0.15 took 38% of its tracks), and its few wires, which cross the macros, need no spare
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0}

# floorplan
# memories by their instance paths in the netlist
set macro_paths {
  u_tap0 u_tap0
  u_tap1 u_tap1
  u_ref  u_ref
  u_res0 u_res0
  u_res1 u_res1
  u_res2 u_res2
  u_res3 u_res3
  u_res4 u_res4
  u_res5 u_res5
  u_eqs  u_eq_region.u_eqs
}
set utilization 0.52
set aspect 1.6
# routed cell area in um2, as measured by the sign-off on the routed layout at RTL freeze
set cell_area 848630
set core_margin 10.0
set macro_halo 10.0
set fifo_pocket_height 150.0
set pocket_buffer_strip 15.0
set band_height(filter) 300.0
set band_height(update) 180.0
set band_height(equalizer) 300.0
set residual_gap 100.0
set edge_column 90.0

# power grid
set rail_width 0.44
set core_strap_width 4.0
set core_strap_pitch 60.48
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 20.0

# scan
set scan_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
# chain number, clock, regional gate; a region that holds two chains is split by location
set scan_chains {
  0 clk_dsp u_cg_filter
  1 clk_dsp u_cg_filter
  2 clk_dsp u_cg_update
  3 clk_dsp u_cg_equalizer
  4 clk_dsp {}
  5 clk_fe  {}
  6 clk_reg {}
  7 clk_rec {}
}
set scan_enable scan_en
# a cell that holds each scan_out at 0 outside shift (an AND with scan_en); none in release 1.0
set scan_out_gate ""
set scan_stripe_height 30.0

# placement
set fence_density 0.55
set enable_fence_side 40.0
# cells spread to half the free area at most: at 0.6 the update channel packed its corners beside the
# residual gaps, where data from the gaps turns along the channel, and the global route overflowed there
set place_density 0.5

# clock trees
set trunk_buffer sg13g2_buf_16
set spine_driver sg13g2_buf_16
set spine_tap sg13g2_buf_16
set tree_root_buffer sg13g2_buf_8
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tap_tree_root_buffer $tree_root_buffer
set tap_tree_buffers $tree_buffers
# registers that one inferred clock gate drives without a tree: how many, and how far apart in x plus y (um)
set inferred_group_size 6
set inferred_group_span 50.0

# a derivative's own settings follow and replace those above
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file join [file dirname [info script]] variant_$::env(FLOW_VARIANT).tcl]
}
