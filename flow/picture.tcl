# Pictures of the placed block: cells and macros, and the RUDY congestion map
source [file join [file dirname [info script]] settings.tcl]

read_db $flow_dir/4_place.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1000 $report_dir/placed.png

gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 1000 $report_dir/congestion.png
