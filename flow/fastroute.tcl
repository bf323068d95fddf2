# ----------------------------------------------------------------
# fastroute.tcl  Global-route layers and capacity
# ----------------------------------------------------------------

# Metal2 carries the cells' pin access, so half of its capacity is held
# back from global routing to keep detailed routing short. At 0.65 the
# partition's side columns were about 15 nets short across the M1 and M2
# span once the clock tree and the hold buffers were in.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
    set_global_routing_layer_adjustment TopMetal1 0.15
}

# Clock nets keep off Metal2, the cells' pin access layer, except in the
# partition. There every net between the two bands climbs through the side
# columns beside M1 and M2, where no cell stands, and Metal4 would be the
# only vertical layer left to the 15 to 18 clock nets that cross there. On
# the outline sized on the architecture's definition of utilization (seven
# rows shorter than run 19's), 18 clock nets crossed the columns against 15
# in run 19, and global routing overflowed on Metal4 with a clock net over
# the macros.
if {$::env(DESIGN_NAME) eq "dec_channel"} {
    set clock_bottom Metal2
} else {
    set clock_bottom Metal3
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $clock_bottom-$::env(MAX_ROUTING_LAYER)
