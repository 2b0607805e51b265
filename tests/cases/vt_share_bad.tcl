# Bad case for the SLVT share check: two of every five logic cells become SLVT
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set database $flow_dir/9_final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
read_db $database
if {[[ord::get_db] findLib [file rootname [file tail $slvt_lef]]] eq "NULL"} {
  read_lef -library $slvt_lef
}

set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL" || [$master getType] ne "CORE"} continue
  if {[incr index] % 5 < 2} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

file mkdir $flow_dir/tests
write_db $flow_dir/tests/vt_share_bad.odb
