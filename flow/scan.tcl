# ----------------------------------------------------------------
# scan.tcl  Mux-D scan flops ahead of the power grid
# ----------------------------------------------------------------

# scan_replace crashes on IHP once the power grid exists, so it runs here.
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
utl::info FLW 901 "Scan flops after replacement: $scan_flops"
