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

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal3-$::env(MAX_ROUTING_LAYER)
