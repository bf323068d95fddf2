# ----------------------------------------------------------------
# antenna_def.tcl  Routed database as DEF for the strict antenna reading
# ----------------------------------------------------------------
read_db $::env(ODB)
write_def $::env(DEF)
