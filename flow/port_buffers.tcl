# ----------------------------------------------------------------
# port_buffers.tcl  A buffer on every signal port that lacks one
# ----------------------------------------------------------------

# The flow buffers ports at the floorplan, before the scan chains are
# stitched, so a port that stitching joins later can reach logic directly.
# Each such port gets a buffer beside its pin here.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_2]
set added  0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms {}
    set masters {}
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {$cell ne "sg13g2_antennanp"} {
            lappend iterms $iterm
            lappend masters $cell
        }
    }
    if {[llength $iterms] == 0 || [lsearch -glob $masters sg13g2_tie*] >= 0} {
        continue
    }
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 &&
        [regexp {^sg13g2_(buf|dlygate)} [lindex $masters 0]]} {
        continue
    }
    set name   [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
    set inner  [odb::dbNet_create $block "port_net_$name"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 985 "Port buffer added on [$bterm getName]"
    incr added
}
utl::info FLW 986 "Port buffers added: $added"
