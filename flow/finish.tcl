# Filler, final database, DEF for streaming, extracted timing
source [file join [file dirname [info script]] settings.tcl]

# The Makefile names the routed stage to finish (FINAL_SOURCE).
set source_stage 8_repair
if {[info exists ::env(FINAL_SOURCE)]} {
  set source_stage $::env(FINAL_SOURCE)
}
open_stage $flow_dir/$source_stage.odb
set block [ord::get_db_block]
set_thread_count 4

# Filler
filler_placement $fill_cells
check_placement
global_connect
write_db $flow_dir/9_final.odb

# DEF for the GDS merge, without routing obstructions
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} continue
  odb::dbObstruction_destroy $obstruction
}
write_def $flow_dir/9_final.def
write_verilog -remove_cells [list {*}$fill_cells TAPCELL_ASAP7_75t_L] $flow_dir/9_final.v

# Extracted timing at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/9_final.spef
read_spef $flow_dir/9_final.spef
report_corners final
