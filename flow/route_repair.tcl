# Last setup and hold repair on the routed database, on extracted parasitics
source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_dir/8_droute.odb
set block [ord::get_db_block]
set_thread_count $route_threads

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/8_droute.spef
read_spef $flow_dir/8_droute.spef

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells may move in legalisation. Moving the routed
# cells around them (1,814 um in all on the first try) reroutes thousands
# of nets and congests the incremental global route.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt

# A repair that changed no cell leaves the routing as it was.
if {[dict size $touched] > 0} {
  detailed_route -output_drc $report_dir/repair_drc.rpt -verbose 1
  set channel [open $report_dir/repair_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers > 0} {
    error "$markers routing violations after the repair"
  }
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
global_connect
write_db $flow_dir/8_repair.odb
