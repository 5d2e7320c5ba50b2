# ---------------------------------------------------------------------------
# setup.tcl : axm_demod flow settings by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set top                 axm_demod
set main_mode           plan_a
set timing_modes        {plan_a plan_b}
set power_net           VDD
set ground_net          VSS

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The core is sized from the measured area of cells and macros.
set utilization         0.52
set aspect_ratio        4.0

# Outline frozen at RTL freeze as {width height} of the core, from the
# figures that the floorplan prints; empty while the RTL still moves.
set frozen_core         {4290.24 1073.52}
set core_margin         20.0
set site                CoreSite
set row_height          3.78
set site_width          0.48

# Macro rows, west to east; names of pin windows stand between the macros.
set north_row           {u_ctx0 u_ctx1 u_bb0 u_bb1 channelizer u_bb2 u_bb3}
set south_row           {decoder u_ob0 u_ob1 u_ctx2 u_ctx3}
set pin_window(channelizer) 120.0
set pin_window(decoder)     160.0
set macro_channel       40.0
set row_edge_gap        40.0

# Keep-outs around each macro: the sides fill the channels, and the pin edge
# keeps room for the pin escapes.
set halo_side           20.0
set halo_pin_edge       10.0

# Tracks on the cells' grid, Metal1 to Metal5
set track_pitch_x       0.48
set track_pitch_y       0.42

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

# Unit regions for global placement, east to west along the data flow. The
# burst writer and burst buffer have none and follow the channelizer pins and
# their SRAMs. Regions are filled a few points above the band's utilization,
# so that rows remain for cells of no region.
set region_units        {u_estimator u_equalizer u_rate_ctrl u_csr u_context_ctrl u_phase_tracker u_demapper
                         u_output_buffer u_reg_port u_clock_reset}
set region_margin       0.035

# Density weight at the start of the timing-driven pass after the regions
set region_release_penalty 1e-4

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_flop_map       {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set clock_gate_cells    {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_mode_port      scan_mode
set scan_gate_cell      sg13g2_and2_1

# Domains by the test mux at their root; the plan mux's own flops run on
# clk_a and clk_b and stay out of the chains.
set scan_domain_roots   {core_clk *u_core_test_mux* dec_clk *u_dec_test_mux* reg_clk *u_reg_test_mux*}
set scan_chains         {core_clk {0 1 2 3 4 5} dec_clk {6} reg_clk {7}}

# Synchronizer stages stay plain, so that no chain starts or ends on one.
set scan_exclude        {{u_[a-z0-9_]*(sync|catch)[a-z0-9_]*\\?/stage_[12]([^a-z0-9_]|$)}}
set scan_column_width   20.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set ring_width          5.0
set ring_spacing        2.0
set ring_offset         4.0
set rail_width          0.44
# Metal5 straps lie midway between two rails, clear of the rails' via stacks
# to TopMetal1, so that their own via arrays keep the TopVia1 spacing to the
# stacks' cuts. One strap every ten rows.
set strap_m5_width      2.2
set strap_m5_pitch      [expr {10 * $row_height}]
set strap_m5_offset     [expr {10.5 * $row_height}]
set strap_tm1_width     5.0
set strap_tm1_pitch     75.6
set strap_tm1_offset    37.8

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Target density above the band's own utilization, with room for the port,
# repair and clock buffers that follow
set place_density_margin 0.10
set port_buffer         sg13g2_buf_2
set static_inputs       {scan_mode scan_en scan_in[*]}
set clock_only_inputs   {scan_clk}
set dont_use            {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
                         sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
set core_root_cell      u_clock_reset/u_core_test_mux/u_mux
set dec_root_cell       u_clock_reset/u_dec_test_mux/u_mux
set reg_root_cell       u_clock_reset/u_reg_test_mux/u_mux
set plan_mux_pattern    {u_plan_mux}
set clock_column_cells  {u_clock_reset/u_plan_mux/u_gate_a u_clock_reset/u_plan_mux/u_gate_b
                         u_clock_reset/u_plan_mux/u_or u_clock_reset/u_core_test_mux/u_mux
                         u_clock_reset/u_dec_test_mux/u_mux u_clock_reset/u_reg_test_mux/u_mux}
set clock_column_offset 6.0
set clock_column_pins   {clk_a clk_b}

set core_trunk          0

# core_clk trunk: node, parent, position as a share of the core width (the
# first node stands at the plan mux). Taps at 1/16, 3/16 ... 15/16.
set trunk_buffer        sg13g2_buf_16
set trunk_nodes {
    west    root    -1
    spine1  west    0.167
    spine2  spine1  0.333
    centre  spine2  0.5
    west1   centre  0.375
    east1   centre  0.625
    west2   west1   0.25
    east2   east1   0.75
    west3   west2   0.125
    west4   west2   0.375
    east3   east2   0.625
    east4   east2   0.875
    tap0    west3   0.0625
    tap1    west3   0.1875
    tap2    west4   0.3125
    tap3    west4   0.4375
    tap4    east3   0.5625
    tap5    east3   0.6875
    tap6    east4   0.8125
    tap7    east4   0.9375
}

set buffered_clock_ports {clk_a clk_b scan_clk}
set held_clock_pins     {u_clock_reset/u_plan_mux/u_gate_a/GCLK u_clock_reset/u_plan_mux/u_gate_b/GCLK
                         u_clock_reset/u_plan_mux/u_or/X}
set port_clock_buffer   sg13g2_buf_8

# Delay cells that level the dec_clk and reg_clk trees with core_clk in shift
set shift_delay_cell    sg13g2_dlygate4sd3_1
set shift_balance_tolerance 0.15
set shift_balance_cells 24

# Leaf clusters of eight at most, for the library's fanout limit; sink slew
# aims under the 150 ps limit at the typical corner, read here at the slow one.
set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size    8
set cts_max_sink_slew   0.22
set cts_max_skew        0.30

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------
set setup_margin        0.10
set hold_margin         0.05

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set signal_layer_bottom Metal2
set signal_layer_top    Metal5
set layer_adjustment    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_setup_margin  0.05
set antenna_cell        sg13g2_antennanp
set antenna_margin      30
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Repair on the routed block
# ---------------------------------------------------------------------------
set eco_setup_margin    0.05
set eco_hold_margin     0.03

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The SRAM layouts leave their bit-cell kit cells empty.
set gds_allow_empty     {RM_IHPSG13_\dP_BITKIT_16x2_.*}
