# ==============================================================================
# pdn.tcl : core power grid of ttm_chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads

# The rails stop at the core's edge. Joined to the ring, each would drop a via
# stack through Metal2 to Metal5 between ring and core, every row, where the
# pads' wires have to pass.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Metal5 runs over the whole core at a pitch under the height of an SRAM's
# VDD! bars (39 um), so every macro meets both of its supplies. The straps lie
# in the middle of a row, clear of the rails' via stacks.
add_pdn_stripe -grid core_grid -layer Metal5    -width 1.6 -pitch 30.24 -offset 9.45 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6  -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6  -offset 13.6 \
  -extend_to_core_ring

# Metal1 and Metal5 both run east-west, so the rails drop from TopMetal1
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The macros' supply pins are upright Metal4 bars; the core's Metal5 straps
# cross them and only the vias are added here.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
