# chakwal_dea functional mode (units: ps, fF)

set core_period 1017.25
set fabric_period 2500.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# test_mode is low in functional use, so the reset synchronisers drive the resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use, so every flop and clock gate follows its function.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Capture stream
set_input_delay {*}$core_outside -max 360 [get_ports cap_*]
set_input_delay {*}$core_outside -min 0 [get_ports cap_*]

# Reference stream
set_input_delay {*}$core_outside -max 510 [get_ports ref_*]
set_input_delay {*}$core_outside -min 0 [get_ports ref_*]

# Coefficient stream
set_input_delay {*}$core_outside -max 460 [get_ports coef_tready]
set_input_delay {*}$core_outside -min 0 [get_ports coef_tready]
set_output_delay {*}$core_outside -max 460 [get_ports {coef_tvalid coef_tdata[*] coef_tlast coef_tid[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {coef_tvalid coef_tdata[*] coef_tlast coef_tid[*]}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Fabric reset
# The bus reset controller releases it on a fabric_clk edge, like an AHB
# input, and the registers use it synchronously.
set_input_delay {*}$fabric_outside -max 1250 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# Core reset
# core_rst_n is asynchronous and released through the reset synchroniser, so
# it is bounded like a crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports core_rst_n]

# Scan ports
# The chain ports carry no traffic in this mode and the limits give them no
# budget here, so they are bounded by one core period like asynchronous ports.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in[*]]
# The same bound towards the chain outputs.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out[*]]
# Without traffic the chain ports have no hold relation to the clocks.
set_false_path -hold -from [get_ports scan_in[*]]
# The same for the chain outputs.
set_false_path -hold -to [get_ports scan_out[*]]

# Crossings
# Every signal between the clocks enters a two-flop synchroniser or is held
# data qualified by one. One core period bounds each path, so held data has
# settled before its qualifier leaves the synchroniser.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same bound from the fabric side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same for the fabric side.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
