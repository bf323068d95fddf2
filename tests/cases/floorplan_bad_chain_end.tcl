# ----------------------------------------------------------------
# floorplan_bad_chain_end.tcl  Placed partition with a chain ending on a sync
# ----------------------------------------------------------------
# Level: dec_channel
# Expect: ends on u_rst_sync.settled, a synchronizer stage (*rst_sync.settled*)

read_db $::env(IN)

source [file join [file dirname [info script]] floorplan_chain_lib.tcl]

# Chain 1 ends on the first stage of a single-copy reset synchronizer, which
# takes the name of its output
[last_flop {scan_out[1]}] rename {u_rst_sync.settled}

write_db $::env(OUT)
