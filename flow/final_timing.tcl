# Timing of the finished block at one corner, in a session of its own as
# sign-off times it: the functional mode with its case analysis, on the
# finishing stage's SPEF. flow/finish.tcl runs it once a corner.
#
# Environment: FINAL_CORNER (SS or FF).
source [file join [file dirname [info script]] timing_session.tcl]

set corner $::env(FINAL_CORNER)
load_timing $flow_dir/9_final.odb $corner $sdc_func $flow_dir/9_final.spef

set channel [open $report_dir/final_timing_$corner.txt w]
puts $channel [format "%-4s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
  $corner func [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $channel
if {$corner eq "SS"} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    -fields {fanout cap slew} > $report_dir/final_paths_SS.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt

  # Block-accept path, which the clip-drop revision lengthens
  set accept_regs [get_cells {u_accumulator/accept_q_reg u_sequencer/accept_q_reg u_sequencer/buffer_accept_q_reg u_sequencer/front_accept_q_reg}]
  set write_enables [get_pins u_accumulator/u_acc_ram*/u_macro/we_in]
  if {[llength $accept_regs] != 4 || [llength $write_enables] != 4} {
    error "block-accept path: [llength $accept_regs] registers and [llength $write_enables] write enables found"
  }
  set accept_report $report_dir/final_accept.txt
  report_checks -path_delay max -to $write_enables -endpoint_path_count 4 -group_path_count 4 -digits 1 > $accept_report
  report_checks -path_delay max -to $accept_regs -endpoint_path_count 4 -group_path_count 4 -digits 1 >> $accept_report
  report_checks -path_delay max -from $accept_regs -endpoint_path_count 4 -group_path_count 4 -digits 1 >> $accept_report
} else {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/final_paths_FF.txt
}
