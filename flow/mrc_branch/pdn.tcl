# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal1 straps are the partition's supply pins. The top reaches them from
# TopMetal2, so the grid has no ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4 over their whole height, with
# VDD! below VDDARRAY! in R0. Metal5 straps across them at a pitch well under
# the 47 um of the VDD! pins reach both, and join TopMetal1 above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) \
  -pitch $::env(SRAM_STRAP_PITCH) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
