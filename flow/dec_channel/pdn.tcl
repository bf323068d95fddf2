# ----------------------------------------------------------------
# pdn.tcl  Channel partition power grid
# ----------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The TopMetal1 straps are the partition's supply pins, which the top joins
# from its TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Table macro grid
# The macros' supply pins are Metal4 verticals, which the stock grid never
# reaches, so Metal5 straps cross them and meet the TopMetal1 straps.
define_pdn_grid -name tables -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe  -grid tables -layer Metal5 -width 3.0 -spacing 3.0 -pitch 24.0 -offset 9.0
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}
