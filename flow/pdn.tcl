# Power grid

# Connect cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from Metal1 rails and TopMetal1 straps, which carry the pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 2.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM supply pins with Metal5
# The macro's supplies are upright Metal4 pins, VDD! on the 47 um nearest its
# signal pins and VDDARRAY! above, so Metal5 straps at a 40 um pitch cross both.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 40.0 -offset 10.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
