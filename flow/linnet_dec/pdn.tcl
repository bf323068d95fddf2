# ----------------------------------------------------------------
# pdn.tcl  Top power grid
# ----------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# TopMetal2 carries power only. Its straps stay at 5 um wide or less, and
# VDD and VSS stand 5 um apart, which keeps them clear of the kit's TM2.bR.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_stripe  -grid core -layer TopMetal2 -width 5.00 -spacing 5.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# The partitions' supply pins are their TopMetal1 straps, joined from the
# TopMetal2 straps that cross them.
define_pdn_grid -name partitions -macro -cells dec_channel -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
