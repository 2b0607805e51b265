# Both modes' constraints on the placed database: every name must match
source [file join [file dirname [info script]] settings.tcl]

read_db $flow_dir/4_place.odb
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_liberty $driver_liberty
foreach lib $macro_liberty {
  read_liberty $lib
}

# The files are read one after the other, before any timing, since a load
# set after the timing graph exists crashes this OpenSTA.
set failures 0
foreach sdc [list $sdc_func $sdc_shift] {
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      puts "FAIL [file tail $sdc]: $line"
      incr failures
    }
  }
  puts "[file tail $sdc]: read"
}
if {$failures} {
  error "$failures constraint messages"
}
