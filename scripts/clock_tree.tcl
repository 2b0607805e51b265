# Clock insertion delay and skew at the sinks, one corner a session
source [file join [file dirname [info script]] .. flow timing_session.tcl]

foreach name {CHECK_CORNER CHECK_SDC CLOCK_SKEW_MAX_PS CLOCK_INSERTION_MAX_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock tree check: $name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set skew_limit $::env(CLOCK_SKEW_MAX_PS)
set insertion_limit $::env(CLOCK_INSERTION_MAX_PS)
set database $flow_dir/9_final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}

load_timing $database $corner $::env(CHECK_SDC) $spef

# The figures describe the nominal tree, so the SDC's derates are removed.
unset_timing_derate

# Sinks
# Each sink's latency is the late arrival of its active edge, less that
# edge's time in the waveform. Clock gates are not sinks.
set arrivals {}
foreach clock_name {core_clk fabric_clk} {
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL" || ![$clock is_propagated]} {
    error "$clock_name is missing or not propagated"
  }
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock_name] {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no $clock_name arrival at [get_full_name $pin]"
      }
      dict lappend arrivals [list $clock_name flops] [expr {$arrival - $edge_time}]
    }
  }
}

# The macros' Liberty has no flop groups, so their clock pins are found
# apart. Every macro port samples on the rising edge.
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock==1] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals [list [get_full_name [lindex $clocks 0]] macros] $arrival
  }
}
if {$macro_count == 0} {
  error "no macros in $database"
}

# Figures
set failures 0
proc figures {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean]
}

proc judge {label value limit} {
  global failures corner
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s %s: %.1f ps (limit %.1f ps)" $verdict $corner $label $value $limit]
}

set every_sink {}
foreach clock_name {core_clk fabric_clk} {
  if {![dict exists $arrivals [list $clock_name flops]]} {
    error "$clock_name reaches no flop"
  }
  set domain {}
  foreach group {flops macros} {
    set key [list $clock_name $group]
    if {![dict exists $arrivals $key]} continue
    set values [dict get $arrivals $key]
    lassign [figures $values] count low high mean
    puts [format "%s %s %-6s %6d sinks  insertion min %.1f max %.1f mean %.1f ps  skew %.1f ps" \
      $corner $clock_name $group $count $low $high $mean [expr {$high - $low}]]
    set domain [concat $domain $values]
  }
  lassign [figures $domain] count low high mean
  judge "$clock_name skew over $count sinks" [expr {$high - $low}] $skew_limit
  judge "$clock_name insertion max" $high $insertion_limit
  set every_sink [concat $every_sink $domain]
}

# The clocks are asynchronous and every crossing is bounded without clock
# latency, so the spread over both domains is printed but not judged.
lassign [figures $every_sink] count low high mean
puts [format "%s both clocks %d sinks  insertion min %.1f max %.1f mean %.1f ps  skew %.1f ps" \
  $corner $count $low $high $mean [expr {$high - $low}]]

if {$failures} {
  puts "CLOCK TREE FAIL $corner: $failures of 4 figures over their limits on $database"
  exit 1
}
puts "CLOCK TREE PASS $corner on $database"
