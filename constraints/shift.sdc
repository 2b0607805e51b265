# chakwal_dea scan shift mode (units: ps, fF)

set shift_period 10000.0
set core_period 1017.25

# Clocks
# Both clocks shift at 100 MHz. Chains 0 to 13 run on core_clk, 14 and 15 on fabric_clk.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# test_mode is high during scan, so the reset synchronisers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high through the shift, so every flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set fabric_scan_in [get_ports {scan_in[14] scan_in[15]}]
set fabric_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 2500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 2500 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 2500 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# Functional ports
# These carry no traffic while the chains shift, and the limits give them no
# budget in this mode, so they are bounded by one shift period like
# asynchronous ports.
set functional_inputs [get_ports {cap_* ref_* coef_tready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set functional_outputs [get_ports {coef_tvalid coef_tdata[*] coef_tlast coef_tid[*] ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_max_delay $shift_period -ignore_clock_latency -from $functional_inputs
# The same bound towards the functional outputs.
set_max_delay $shift_period -ignore_clock_latency -to $functional_outputs
# Without traffic these ports have no hold relation to the shift clocks.
set_false_path -hold -from $functional_inputs
# The same for the functional outputs.
set_false_path -hold -to $functional_outputs

# Core reset
# With test_mode high core_rst_n reaches the flops directly, and it stays
# asynchronous to both clocks, so it keeps the functional mode's bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings
# No chain mixes the clocks, and the functional crossings keep the bound of
# one core period that they meet in functional mode.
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
