# Extracted parasitics of the routed block
source [file join [file dirname [info script]] timing_session.tcl]

set database $flow_dir/9_final.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
set spef $flow_dir/views/$design.spef

read_db $database
require_routed $database

# The platform has one set of extraction rules, so both corners share this SPEF.
file mkdir [file dirname $spef]
extract_spef $spef
