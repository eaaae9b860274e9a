# SUPPLY NETS
# The SRAM's periphery (VDD!) and array (VDDARRAY!) both run from the one core
# supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and the partition's supply pins on TopMetal1, joined by
# stacked vias. Metal5 over the rows would run parallel to the rails and add
# nothing; the grid builder then leaves the rails beside it unconnected
# (PDN-0178), so Metal5 straps stand over the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4 every 17.68 um, VDD! in the
# periphery and VDDARRAY! over the array. Metal5 straps every 15.12 um cross
# both parts and meet the TopMetal1 straps of the core grid.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 15.12 -offset 2.0 -spacing 5.76
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
