# The worst setup paths of one mode at one corner, with the clock arrivals
# at their launching and capturing registers, one corner a session
#
# Environment: CHECK_DB, CHECK_SPEF (empty: extract or estimate, as
# load_timing does), CHECK_CORNER, CHECK_MODE (func or shift), CHECK_OUT
# (the table to write), CHECK_COUNT (paths, default 10).
#
# The functional mode is read with its case analysis, as sign-off times it.
# The shift mode is read without it: an ICG whose SE is held at 1 passes no
# rising edge in OpenSTA, which would leave every gated register untimed. Its
# paths are then taken only to the scan inputs and scan outputs, which are
# the paths that shift.
source [file join [file dirname [info script]] .. flow timing_session.tcl]

foreach name {CHECK_CORNER CHECK_MODE CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worst paths: $name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set count [expr {[info exists ::env(CHECK_COUNT)] && $::env(CHECK_COUNT) ne "" ? $::env(CHECK_COUNT) : 10}]
set database $flow_dir/9_final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# The report's paths, in blocks from Startpoint to slack
switch $mode {
  func {
    load_timing $database $corner $sdc_func $spef
    set targets {}
  }
  shift {
    rename set_case_analysis held_case_analysis
    proc set_case_analysis {args} {}
    load_timing $database $corner $sdc_shift $spef
    rename set_case_analysis {}
    rename held_case_analysis set_case_analysis
    set targets [concat [get_pins -hierarchical */SI] [get_ports scan_out*]]
    if {[llength $targets] == 0} {
      error "worst paths: no scan input or scan output found"
    }
  }
  default {
    error "CHECK_MODE must be func or shift, not $mode"
  }
}
set full_report $::env(CHECK_OUT).full
set arguments [list -path_delay max -group_path_count $count -endpoint_path_count 1 -digits 1]
if {$targets ne {}} {
  lappend arguments -to $targets
}
report_checks {*}$arguments > $full_report

# Each path: its slack, the clock network delay (propagated) of its launch
# and of its capture, arrival and required times, start and end
set channel [open $full_report]
set text [read $channel]
close $channel
set paths {}
foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
  set lines [split $block \n]
  set start [lindex [split [lindex $lines 0]] 0]
  if {![regexp -line {^Endpoint: (\S+)} $block -> end]} {
    error "worst paths: a path without an endpoint in $full_report"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $block -> arrival]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+data required time} $block -> required]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack]} {
    error "worst paths: the path to $end in $full_report has no arrival, required time or slack"
  }
  # A port's side has no clock network delay line of its own.
  set launch -
  set capture -
  set launch_part [lindex [split [string map [list "data arrival time" \x02] $block] \x02] 0]
  set capture_part [lindex [split [string map [list "data arrival time" \x02] $block] \x02] 1]
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $launch_part -> value]} {
    set launch $value
  }
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $capture_part -> value]} {
    set capture $value
  }
  lappend paths [list $slack $launch $capture $arrival $required $start $end]
}
if {[llength $paths] == 0} {
  error "worst paths: no path found in mode $mode"
}
# Each path group gives its own worst paths: the worst of all, by slack
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]

set channel [open $::env(CHECK_OUT) w]
puts $channel "Worst setup paths, mode $mode, corner $corner, [file tail $database]"
puts $channel "launch, capture: the clock network delay (propagated) to the launching and capturing register"
puts $channel "(ps, '-' for a port); arrival and required: the data path's, the clock edges included"
puts $channel [format "%-4s %9s %9s %9s %9s %9s  %s" rank slack launch capture arrival required "startpoint -> endpoint"]
set rank 0
foreach path $paths {
  lassign $path slack launch capture arrival required start end
  puts $channel [format "%-4d %9s %9s %9s %9s %9s  %s -> %s" [incr rank] $slack $launch $capture $arrival $required $start $end]
}
close $channel
puts "worst paths written: $::env(CHECK_OUT)"
