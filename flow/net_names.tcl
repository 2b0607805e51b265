# Nets that bear the name of an instance take a name of their own
#
# The leaf buffers and skew-trim cells of the clock tree drive nets of their
# own name (core_clk_leaf0, clock_trim1). In SPEF an internal node is written
# NET:INDEX and an instance pin INST:PIN, so OpenSTA reads the node
# core_clk_leaf0:23 as pin 23 of the instance core_clk_leaf0, finds none
# (STA-1652) and drops the resistor or capacitor there: those clock nets were
# timed on part of their parasitics. Each such net is renamed NAME_net here,
# in a session of its own, before the routed block is extracted again.
#
# Environment: NAMES_DB (database to read), NAMES_OUT (database to write).
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(NAMES_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    error "net $name cannot take the name $new, which is in use"
  }
  $net rename $new
  incr renamed
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] still bears an instance's name"
  }
}
puts "nets renamed from an instance's name: $renamed"
write_db $::env(NAMES_OUT)
