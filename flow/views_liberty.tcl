# Timing model of the block at one corner
source [file join [file dirname [info script]] timing_session.tcl]

set corner $::env(VIEWS_CORNER)
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
set database $flow_dir/9_final.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
load_timing $database $corner $::env(VIEWS_SDC) $spef

file mkdir $flow_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $flow_dir/views/${design}_$corner.lib
