# Bad case for the SPEF step: the final database with every signal wire removed
source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $flow_dir/9_final.odb
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

file mkdir $flow_dir/tests/unrouted
write_db $flow_dir/tests/unrouted/9_final.odb
