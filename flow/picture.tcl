# ----------------------------------------------------------------
# picture.tcl  Layout picture of a database
# ----------------------------------------------------------------

read_db $::env(ODB)
set script [file join [file dirname [info script]] picture_view.tcl]
gui::show "source $script" false
