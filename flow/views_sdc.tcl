# Constraints of one mode as the timer resolved them on the routed block
source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(VIEWS_MODE)
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
set database $flow_dir/9_final.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
load_timing $database SS [set sdc_$mode] $spef

# The written file carries the port reference registers that the SDC chose
# from the clock arrivals, so it reads without the sign-off helper.
file mkdir $flow_dir/views
write_sdc -no_timestamp $flow_dir/views/${design}_$mode.sdc
