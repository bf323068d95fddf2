# ----------------------------------------------------------------
# antenna_reports.tcl  Bad antenna reports for the diode round's stops
# ----------------------------------------------------------------
# Reads a routed partition database (IN) and writes into OUT_DIR three
# reports in the strict reading's format, each of which the diode round
# (flow/antenna_eco.tcl) must refuse before it changes the layout:
#   antenna_no_gate.lyrdb  an item with an edge pair and no gate polygon
#   antenna_macro.lyrdb    a gate polygon over an SRAM macro, where no
#                          standard cell lies
#   antenna_tie.lyrdb      a gate polygon over a tie cell, which has no
#                          input for a diode
# The reports are generated for each run of `make antenna-cases` and are not
# kept in the repository.

read_db $::env(IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro ""
set tie   ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$macro eq "" && [$master isBlock]} {
        set macro $inst
    }
    if {$tie eq "" && [string match sg13g2_tie* [$master getName]]} {
        set tie $inst
    }
}
if {$macro eq "" || $tie eq ""} {
    puts "antenna_reports: no macro or no tie cell in $::env(IN)"
    exit 1
}

proc write_report {path value} {
    set channel [open $path w]
    puts $channel {<?xml version="1.0" encoding="utf-8"?>}
    puts $channel {<report-database>}
    puts $channel { <description>Bad input of the diode round</description>}
    puts $channel { <top-cell>dec_channel</top-cell>}
    puts $channel { <categories><category><name>Ant.b_Metal5</name><description/><categories/></category></categories>}
    puts $channel { <cells><cell><name>dec_channel</name><variant/><layout-name/><references/></cell></cells>}
    puts $channel { <items>}
    puts $channel {  <item>}
    puts $channel {   <tags/>}
    puts $channel {   <category>'Ant.b_Metal5'</category>}
    puts $channel {   <cell>dec_channel</cell>}
    puts $channel {   <visited>false</visited>}
    puts $channel {   <multiplicity>1</multiplicity>}
    puts $channel {   <values>}
    puts $channel "    <value>$value</value>"
    puts $channel {    <value>[#m5_ratio] float: 200.7</value>}
    puts $channel {   </values>}
    puts $channel {  </item>}
    puts $channel { </items>}
    puts $channel {</report-database>}
    close $channel
}

proc square {point dbu} {
    lassign $point x y
    set x0 [format %.3f [expr {$x / double($dbu) - 0.065}]]
    set x1 [format %.3f [expr {$x / double($dbu) + 0.065}]]
    set y0 [format %.3f [expr {$y / double($dbu) - 0.21}]]
    set y1 [format %.3f [expr {$y / double($dbu) + 0.21}]]
    return "polygon: ($x0,$y0;$x0,$y1;$x1,$y1;$x1,$y0)"
}

lassign [centre $macro] mx my
write_report $::env(OUT_DIR)/antenna_no_gate.lyrdb \
    "edge-pair: ([expr {$mx / double($dbu)}],[expr {$my / double($dbu)}];[expr {$mx / double($dbu) + 1}],[expr {$my / double($dbu)}])"
write_report $::env(OUT_DIR)/antenna_macro.lyrdb [square [centre $macro] $dbu]
write_report $::env(OUT_DIR)/antenna_tie.lyrdb   [square [centre $tie] $dbu]
puts "antenna_reports: macro [$macro getName], tie cell [$tie getName]"
