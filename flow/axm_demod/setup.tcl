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
set frozen_core         {}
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

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set ring_width          5.0
set ring_spacing        2.0
set ring_offset         4.0
set rail_width          0.44
# Metal5 straps lie right over a Metal1 rail of their own net (VSS on even
# rows, VDD five rows up), so that the rails' via stacks to TopMetal1 merge
# with them instead of shorting to a strap of the other net.
set strap_m5_width      2.2
set strap_m5_pitch      [expr {10 * $row_height}]
set strap_m5_offset     [expr {10 * $row_height}]
set strap_tm1_width     5.0
set strap_tm1_pitch     75.6
set strap_tm1_offset    37.8

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density       0.60
set port_buffer         sg13g2_buf_2
set static_inputs       {scan_mode scan_en}
set dont_use            {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
                         sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set signal_layer_bottom Metal2
set signal_layer_top    Metal5
set layer_adjustment    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
