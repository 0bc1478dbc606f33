# Flow settings of the waveform math engine, by stage

set design wme
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
set report_dir $out_dir/reports
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2
set tech_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set coef_master RM_IHPSG13_1P_256x64_c2_bm_bist
set delay_master RM_IHPSG13_2P_256x16_c2_bm_bist
set macro_masters [list $coef_master $delay_master]
set macro_lefs [lmap master $macro_masters {string cat $kit/libs.ref/sg13g2_sram/lef/$master.lef}]
set slow_libs [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend slow_libs $kit/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $kit/libs.ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set site CoreSite

# Wire RC fitted to the kit's extraction, read from the kit at run time
set layer_rc_file $kit/libs.tech/librelane/config.tcl
set signal_rc_layers {Metal2 Metal3}
set clock_rc_layers {Metal4 Metal5}

# Synthesis
set netlist $out_dir/1_synth.v

# Constraints; the SDC picks its mode from SIGNOFF_MODE
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/wme.sdc"}]
set timing_modes {func capture}

# Floorplan
# The core outline is fixed at RTL freeze, where it gave 52% starting utilisation at 1.5:1 for the
# scan netlist. Later netlists keep it, and the floorplan reports their utilisation.
set core_utilization 0.52
set core_width 1732.32
set core_height 1156.68
set core_margin 10.08
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_channel 40.0
set north_gap_min 50.0
set macro_halo 10.0

# The delay macros' n-wells reach their long edges, and the kit's rule NW.b1 wants 1.8 um of p-well
# between n-wells of different nets, so the back-to-back pair keeps this gap
set delay_macro_gap 2.1

# Routing channel between the west core edge and the delay macros, kept free of cells. No layer
# crosses the macros north to south, so the nets that join the two sources' ready logic run down
# this channel and the die margin on Metal2 and Metal4 (42 sites).
set delay_macro_channel 20.16

# Macro groups, found by master and instance name
set source_regexp {src([01])}
set coef_regexp {coef}

# Pins; each pattern matches port names, bus bits included
# The second layer of each pair is taken only when the first runs out of slots.
set pin_hor_layers {Metal3 Metal5}
set pin_ver_layers {Metal2 Metal4}
set pin_pitch_tracks 2
set west_pins {src0_* src1_*}
set east_pins {math_*}
set north_pins {apb_* clk_core pclk rst_core_n presetn test_mode scan_en scan_in* scan_out*}

# Scan
# Flops get their scan twins at the floorplan, ahead of the power grid, since scan_replace
# crashes on IHP once the grid exists.
set scan_chain_count 8
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set clock_ports {clk_core pclk}
set synchroniser_patterns {*.meta* *.chain\[*}
set test_ports {scan_en test_mode}
set test_mode_port test_mode

# Spare cells
set spare_prefix spare_
set spare_pitch 200.0
set spare_cells {
  sg13g2_sdfrbpq_1 2
  sg13g2_slgcp_1   1
  sg13g2_mux2_1    1
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_inv_2     2
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_xor2_1    1
  sg13g2_buf_4     1
  sg13g2_antennanp 2
}
set spare_tie_low sg13g2_tielo/L_LO
set spare_tie_high sg13g2_tiehi/L_HI
set spare_tie_high_masters {sg13g2_nand2_1}
set spare_tie_fanout 8
set spare_rows 3

# Clusters by place, each with the clock of its flops and gate; the grid fills in last
set spare_places {
  macro_outputs clk_core
  east_column   clk_core
  north_gap     pclk
  grid          clk_core
}

# Rows kept free in front of each macro's output pins, where the capture flops go after global
# placement
set spare_capture_rows 3

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 60.0
set strap_offset 15.0
set macro_stripe_layer Metal5
set macro_stripe_width 2.0
set macro_stripe_pitch 18.0
set macro_stripe_offset 4.0
set macro_grid_halo 2.0

# Placement
set place_density 0.62
set ready_crossing_buffer sg13g2_buf_8
set gpl_timing_driven 1
set signal_min_layer Metal2
set signal_max_layer Metal5
set global_route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree
# Levels are the cells (buffers and clock gates) between a clock port and a register. The depth is
# the least for which every driver has 4 to 8 loads, within the limit below. IHP's Liberty allows a
# fanout of 8, clocks included.
set clock_tree_max_levels 6
set clock_fanout_min 4
set clock_fanout_max 8
set clock_buffer sg13g2_buf_8
set clock_root_buffer sg13g2_buf_16

# Each tree buffer takes the smallest of these sizes that keeps its loads' slew within the targets
# (ns). Sign-off allows 150 ps at register clock pins at the typical corner and the specification
# 0.5 ns on clock nets at the slow corner. The targets keep room for routed wire, which placement
# estimates read short. They hold at every level: sharper targets of 0.08 and 0.2 ns on the nets
# that feed further tree cells took 0.1 mW of buffer power for 0.06 ns less insertion.
set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_typical 0.12
set clock_slew_slow 0.35

# sg13g2_slgcp_1 reaches 0.5 ns transition near 70 fF, so a clock gate drives small buffers only,
# placed within this distance (um)
set clock_gate_buffer sg13g2_buf_4
set clock_gate_reach 20.0

# Useful skew: each SRAM clock arrives this far ahead of the mean of its DOUT capture flops (ns).
# The SRAM's own clock buffer joins the tree beside the buffers three levels above the registers,
# and takes the size that gives the lead nearest the middle.
set sram_clock_lead {0.3 0.5}
set sram_clock_stage 4
set sram_clock_buffer sg13g2_buf_4
set sram_clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Clock nets from the root to the last buffer before the flops keep to Metal4 and Metal5, at
# double width and spacing.
set clock_trunk_layers {Metal4 Metal5}
set clock_trunk_width_factor 2
set clock_trunk_spacing_factor 2

# Trunk routing opens Metal2 and Metal3 only this far around the access point of each trunk pin
set clock_trunk_pin_window 1.0

# Layers that nothing of the block may use
set forbidden_layers {TopMetal2}

# Metal-only change
# Spare pins that the build connects (clock, reset, scan chain and the gate's clock to its flops);
# a change leaves them as they are
set spare_held_pins {CLK RESET_B SCE SCD Q GCLK}
set metal_change_net_prefix change_
