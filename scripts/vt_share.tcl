# SLVT share of the cells and utilisation of the rows
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {SLVT_MAX_PCT UTILISATION_MIN UTILISATION_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "vt share check: $name is not set"
  }
}
set database $flow_dir/9_final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
if {![file exists $database]} {
  error "vt share check: no database $database"
}
read_db $database
set block [ord::get_db_block]

# Cells by flavour
# Taps, fillers and decaps have no signal pin and are left out of the share.
# Fillers and decaps are left out of the utilisation too, since they fill
# whatever the rows have free.
set counts {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
set slvt_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set logic 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set logic 1
      break
    }
  }
  if {!$logic} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "[$master getName] has no ASAP7 flavour suffix"
  }
  dict incr counts $flavour
  incr cells
  if {$flavour eq "SL"} {
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {$cells == 0 || $macros == 0} {
  error "$database holds $cells cells and $macros macros"
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
if {$row_area == 0} {
  error "$database has no rows"
}

# Figures
set failures 0
set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells with a signal pin: %d (LVT %d, RVT %d, SLVT %d)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
puts [format "SLVT cell area: %.1f of %.1f um2" $slvt_area $cell_area]
set verdict [expr {$slvt_pct <= $::env(SLVT_MAX_PCT) ? "PASS" : "FAIL"}]
puts [format "%s SLVT share: %.2f %% of cells (limit %s %%)" $verdict $slvt_pct $::env(SLVT_MAX_PCT)]
if {$verdict eq "FAIL"} {
  incr failures
}

set utilisation [expr {$cell_area / $row_area}]
set verdict [expr {$utilisation >= $::env(UTILISATION_MIN) && $utilisation <= $::env(UTILISATION_MAX) ? "PASS" : "FAIL"}]
puts [format "%s utilisation: %.3f, %.1f um2 of cells in %.1f um2 of rows (band %s to %s)" \
  $verdict $utilisation $cell_area $row_area $::env(UTILISATION_MIN) $::env(UTILISATION_MAX)]
if {$verdict eq "FAIL"} {
  incr failures
}

if {$failures} {
  puts "VT SHARE FAIL: $failures of 2 figures outside their limits on $database"
  exit 1
}
puts "VT SHARE PASS on $database"
