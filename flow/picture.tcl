# Pictures of a block database: cells and macros, and the RUDY congestion map
source [file join [file dirname [info script]] settings.tcl]

set database $flow_dir/4_place.odb
if {[info exists ::env(PICTURE_DB)]} {
  set database $::env(PICTURE_DB)
}
set name [file rootname [file tail $database]]
read_db $database
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1000 $report_dir/${name}_cells.png

gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 1000 $report_dir/${name}_congestion.png

# Routed layers, where there are wires
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1000 $report_dir/${name}_wires.png

# Clock nets alone over the cells: every net from a clock port down to the
# register and macro clock pins, marked as clock nets in this session only
source [file join [file dirname [info script]] clock_network.tcl]
set block [ord::get_db_block]
set clock_nets [dict get [clock_network] nets]
dict for {net_name -} $clock_nets {
  [$block findNet $net_name] setSigType CLOCK
}
puts "clock nets drawn: [dict size $clock_nets]"
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width 1000 $report_dir/${name}_clock.png
