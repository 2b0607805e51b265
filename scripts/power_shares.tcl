# Power of a sign-off run by class of cell: the clock network, the hold
# buffers, the registers, the other logic and the macros, with each class's
# leakage, from the run's per-instance table (power/instances.tsv)
#
# Environment: CHECK_DB (the database that the run judged), POWER_TABLE (its
# instances.tsv), POWER_OUT (the table to write).
foreach name {CHECK_DB POWER_TABLE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power shares: $name is not set"
  }
}
foreach file [list $::env(CHECK_DB) $::env(POWER_TABLE)] {
  if {![file exists $file]} {
    error "power shares: no file $file"
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The clock network: every cell from a clock port down to the register and
# macro clock pins, clock gates included
source [file join [file dirname [info script]] .. flow clock_network.tcl]
set clock_cells [dict get [clock_network] cells]

proc class_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macros
  }
  if {[dict exists $::clock_cells [$inst getName]]} {
    return "clock network"
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    return "hold buffers"
  }
  if {[$master isSequential]} {
    return registers
  }
  return "other logic"
}

# The table names instances as the timer does; odb escapes the hierarchy
# separators and brackets of a flat name.
set classes {"clock network" "hold buffers" registers "other logic" macros}
foreach class $classes {
  dict set sums $class {count 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0}
}
set channel [open $::env(POWER_TABLE)]
set header [split [gets $channel] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
  error "power shares: unexpected header in $::env(POWER_TABLE): $header"
}
set rows 0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "power shares: unparsed line in $::env(POWER_TABLE): $line"
  }
  set name [lindex $fields 0]
  set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "power shares: instance $name of the table is not in $::env(CHECK_DB)"
  }
  set class [class_of $inst]
  dict with sums $class {
    incr count
    set internal [expr {$internal + [lindex $fields 2]}]
    set switching [expr {$switching + [lindex $fields 3]}]
    set leakage [expr {$leakage + [lindex $fields 4]}]
    set total [expr {$total + [lindex $fields 5]}]
  }
  incr rows
}
close $channel

set out [open $::env(POWER_OUT) w]
puts $out "Power by class of cell, mW, from [file tail $::env(POWER_TABLE)] ($rows instances) on [file tail $::env(CHECK_DB)]"
puts $out [format "%-14s %8s %10s %10s %10s %10s" class cells internal switching leakage total]
set cells_total 0.0
set cells_leakage 0.0
foreach class $classes {
  dict with sums $class {
    puts $out [format "%-14s %8d %10.3f %10.3f %10.3f %10.3f" $class $count \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    if {$class ne "macros"} {
      set cells_total [expr {$cells_total + $total}]
      set cells_leakage [expr {$cells_leakage + $leakage}]
    }
  }
}
puts $out [format "cells (all but the macros): %.3f mW, of which leakage %.3f mW" [expr {$cells_total * 1e3}] \
  [expr {$cells_leakage * 1e3}]]
close $out
puts "power shares written: $::env(POWER_OUT)"
