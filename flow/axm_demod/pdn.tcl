# ---------------------------------------------------------------------------
# pdn.tcl : axm_demod power grid
# ---------------------------------------------------------------------------

# Supply nets and connections
add_global_connection -net $power_net  -pin_pattern {^VDD$}       -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$}       -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip.
# The rails join TopMetal1 directly, since they run parallel to Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid core -layers {Metal5 TopMetal1} \
    -widths [list $ring_width $ring_width] -spacings [list $ring_spacing $ring_spacing] \
    -core_offsets [list $ring_offset $ring_offset]

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
    -pitch $strap_tm1_pitch -offset $strap_tm1_offset -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the band lie between rails. They stand in
# a grid of their own, because in the core grid pdngen asks every rail to
# reach Metal5 and fails on the rails between the straps (PDN-0179).
define_pdn_grid -name band -voltage_domains CORE
add_pdn_stripe -grid band -layer Metal5 -width $strap_m5_width \
    -pitch $strap_m5_pitch -offset $strap_m5_offset -extend_to_core_ring
add_pdn_connect -grid band -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAMs' supplies are upright Metal4 pins, which the Metal5 straps cross.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
