# Clock trees
source [file join [file dirname [info script]] settings.tcl]
source_settings cts
source [file join [file dirname [info script]] clock_structure.tcl]

open_stage $flow_dir/5_stitch.odb 0
set_thread_count $flow_threads
# The builder, the sizing and the trim take only the cells that the
# settings name.

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Sizing and skew trimming on placement estimates
set_propagated_clock [get_clocks core_clk]
unset_timing_derate
puts "clock buffers sized down: [size_clock_buffers core_clk $clock_size_steps]"
trim_clock_skew core_clk $clock_skew_window $clock_trim_cell $clock_trim_step

detailed_placement
global_connect
write_db $flow_dir/6_tree.odb
