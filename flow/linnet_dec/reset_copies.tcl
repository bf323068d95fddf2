# ----------------------------------------------------------------
# reset_copies.tcl  Partition reset registers at their pins
# ----------------------------------------------------------------

# The dsp reset synchronizer has one output register for each partition.
# Each is placed just north of its partition's rst_n pin, so the partition
# reset leaves a register beside the pin and the long route from the
# synchronizer is an ordinary register to register path.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

array unset channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dec_channel" && [regexp {chan(\d+)} [$inst getName] -> index]} {
        set channel($index) $inst
    }
}
set pin_box [[[$channel(0) getMaster] findMTerm rst_n] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set clear   [expr {[lindex $::env(ROW_HALO) 1] + 2.0}]

set moved 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isSequential] ||
        ![regexp {u_dsp_rst_sync\.g_copy\[(\d)\]\.out_q} $name -> copy] || $copy == 0} {
        continue
    }
    set box [$channel([expr {$copy - 1}]) getBBox]
    set x   [expr {[$box xMin] / $dbu + $pin_x}]
    set y   [expr {[$box yMax] / $dbu + $clear}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved
}
if {$moved != 4} {
    utl::error FLW 975 "Found $moved of 4 partition reset registers"
}
utl::info FLW 976 "Partition reset registers placed at their rst_n pins: $moved"
