# Bad floorplan for the floorplan check: a turned macro, a macro pushed into
# its channel and a capture pin on the top edge. The check must fail on each.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $flow_dir/4_place.odb
set block [ord::get_db_block]

proc find_by_name {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# Spectra macro upside down
set spectra [find_by_name u_spectra_ram1/u_macro]
$spectra setPlacementStatus PLACED
$spectra setOrient R180
$spectra setPlacementStatus FIRM

# Accumulator macro 4 um into its channel
set accumulator [find_by_name u_accumulator/u_acc_ram0/u_macro]
lassign [$accumulator getLocation] x y
$accumulator setPlacementStatus PLACED
$accumulator setLocation [expr {$x - [ord::microns_to_dbu 4.32]}] $y
$accumulator setPlacementStatus FIRM

# Capture pin moved to the top edge
set pin [lindex [[$block findBTerm {cap_tdata[0]}] getBPins] 0]
set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
foreach box [$pin getBoxes] {
  odb::dbBox_destroy $box
}
set top [[$block getDieArea] yMax]
set x [ord::microns_to_dbu 50.004]
odb::dbBox_create $pin $layer $x [expr {$top - [ord::microns_to_dbu $pin_length]}] \
  [expr {$x + [ord::microns_to_dbu 0.024]}] $top

file mkdir $flow_dir/tests
write_db $flow_dir/tests/floorplan_bad.odb
