# Hold slack, slew and load drift from global-route estimates to extraction
source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set stage [setting DRIFT_STAGE all]
set drift_dir [file normalize [setting DRIFT_DIR $root/build/estimate_drift]]
set signoff_dir [file normalize [setting SIGNOFF_DIR $root/build/signoff/full]]
set corner [setting DRIFT_CORNER ""]
set focus_pin [setting DRIFT_FOCUS {u_spectra_ram0/u_macro/addr_in[6]}]
set slew_floor 250.0
set slew_limit 320.0
set margins {10 15 20 25}
file mkdir $drift_dir

# One corner per session
# The flow's sessions with both corners gave other FF slacks on the same
# SPEF than sign-off, which times one corner a session, so we do the same.
# The route ECO's kind of session, with both corners, keeps the flow's own.
rename read_corners read_both_corners
proc read_corners {} {
  global corner lib_dir repair_flavours macro_liberty
  define_corners $corner
  foreach lib [liberty_files $corner $repair_flavours] {
    read_liberty $lib
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  foreach lib $macro_liberty {
    read_liberty $lib
  }
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  switch -- [lindex [split [get_full_name $pin] /] end] {
    D {return data}
    SI {return scan}
    default {return other}
  }
}

# Worst hold path of every endpoint, with its arrival and capture clock
proc write_hold {file args} {
  set worst {}
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [$end slack]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 1] <= $slack} continue
    set launch [$end source_clk_latency]
    dict set worst $name [list [endpoint_class $pin] $slack $launch \
      [expr {[$end data_arrival_time] - $launch}] [$end target_clk_delay] [$end data_required_time]]
  }
  set channel [open $file w]
  puts $channel "endpoint\tclass\tslack\tlaunch\tdata\tcapture\trequired"
  dict for {name values} $worst {
    lassign $values class slack launch data capture required
    puts $channel [join [list $name $class [ps $slack] [ps $launch] [ps $data] [ps $capture] [ps $required]] \t]
  }
  close $channel
  return [dict size $worst]
}

# Slew at every signal pin and the load of every driven net
proc write_loads {file} {
  set scene [sta::cmd_scene]
  set channel [open $file w]
  puts $channel "kind\tname\tslew\tload\twire\tnet"
  foreach instance [sta::network_leaf_instances] {
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set net [$pin net]
      if {$net eq "NULL" || [sta::pin_direction $pin] ni {input output}} continue
      puts $channel "pin\t[get_full_name $pin]\t[format %.2f [get_property $pin slew_max]]\t\t\t[get_full_name $net]"
      if {[sta::pin_direction $pin] eq "output"} {
        puts $channel [format "net\t%s\t\t%.3f\t%.3f\t%s" [get_full_name $pin] \
          [expr {[$net capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}] \
          [get_full_name $net]]
      }
    }
    $pins finish
  }
  close $channel
}

# The focus endpoint with and without the derates
proc write_focus {file} {
  global focus_pin
  report_checks -path_delay min -to [get_pins $focus_pin] -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 2 > [file rootname $file].rpt
  set channel [open $file w]
  puts $channel "derated\tslack\tlaunch\tdata\tcapture\trequired"
  foreach derated {1 0} {
    if {!$derated} {
      unset_timing_derate
    }
    set end [lindex [find_timing_paths -path_delay min -to [get_pins $focus_pin]] 0]
    set launch [$end source_clk_latency]
    puts $channel [join [list $derated [ps [$end slack]] [ps $launch] \
      [ps [expr {[$end data_arrival_time] - $launch}]] [ps [$end target_clk_delay]] \
      [ps [$end data_required_time]]] \t]
  }
  close $channel
}

# Timing session of one side at one corner
proc time_side {side} {
  global flow_dir signoff_dir corner sdc_func slvt_lef drift_dir
  if {$side eq "estimate"} {
    open_stage $flow_dir/7_groute.odb
    if {![grt::have_routes]} {
      error "7_groute.odb holds no global routes"
    }
    estimate_parasitics -global_routing
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  } elseif {$side eq "placement"} {
    open_stage $flow_dir/6_cts.odb
    estimate_parasitics -placement
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  } elseif {$side eq "session"} {
    # The route ECO's session: the routed block extracted by the flow's own
    # script and both corners loaded, then timed at this one.
    set spef $drift_dir/${corner}_session.spef
    set ::env(EXTRACT_DB) $flow_dir/9_final.odb
    set ::env(EXTRACT_SPEF) $spef
    global root
    if {[catch {exec openroad -no_init -threads 1 -exit $root/flow/extract.tcl} message]} {
      error "extraction failed: $message"
    }
    read_db $flow_dir/9_final.odb
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
      read_lef $slvt_lef
    }
    read_both_corners
    foreach both {SS FF} {
      read_spef -corner $both $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set prefix $drift_dir/${corner}_$side
    puts "hold endpoints: [write_hold $prefix.hold.tsv -corner $corner]"
    if {$corner eq "SS"} {
      write_loads $prefix.loads.tsv
    }
    return
  } else {
    # The parasitics come before the SDC, since its port delays follow the
    # clock arrival that they give.
    set spef [setting DRIFT_SPEF $signoff_dir/parasitics/$corner.spef]
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_db $flow_dir/9_final.odb
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
      read_lef $slvt_lef
    }
    read_corners
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc_func
  }
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set prefix $drift_dir/${corner}_$side
  puts "hold endpoints: [write_hold $prefix.hold.tsv]"
  if {$side eq "placement"} return
  if {$corner eq "SS"} {
    write_loads $prefix.loads.tsv
    report_check_types -max_slew -max_capacitance > $prefix.checks.txt
    report_check_types -max_slew -max_capacitance -violators >> $prefix.checks.txt
  }
  write_focus $prefix.focus.tsv
}

# Tables
proc read_table {file} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set channel [open $file]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} {
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

proc hold_table {channel corner {reference estimate}} {
  global drift_dir margins
  set estimate {}
  foreach row [read_table $drift_dir/${corner}_$reference.hold.tsv] {
    dict set estimate [lindex $row 0] $row
  }
  set shifts {}
  set unmatched 0
  foreach row [read_table $drift_dir/${corner}_extracted.hold.tsv] {
    lassign $row name class slack launch data capture required
    if {![dict exists $estimate $name]} {
      incr unmatched
      continue
    }
    lassign [dict get $estimate $name] - - slack0 launch0 data0 capture0 required0
    set row [list [expr {$slack - $slack0}] $slack0 $slack [expr {$launch + $data - $launch0 - $data0}] \
      [expr {$capture - $capture0}]]
    dict lappend shifts $class $row
    dict lappend shifts all $row
  }
  set stage_name [dict get {estimate global-route placement placement} $reference]
  puts $channel "$corner hold, extracted minus $stage_name estimate (ps), $unmatched extracted endpoints without one"
  puts $channel [format "%-7s %6s %7s %7s %7s %7s %7s %7s %8s %8s  %-12s %s" class count mean worst \
    loss99 loss999 arrive capture "est<0" "ext<0" "fail at [join $margins /]" "under margin on estimate"]
  foreach class {macro data scan gate output other all} {
    if {![dict exists $shifts $class]} continue
    set rows [dict get $shifts $class]
    set shift [lmap row $rows {lindex $row 0}]
    set loss [lmap value $shift {expr {-$value}}]
    set fails {}
    set repaired {}
    foreach margin $margins {
      set count 0
      set below 0
      foreach row $rows {
        lassign $row delta before
        if {max($before, $margin) + $delta < 0} {
          incr count
        }
        if {$before < $margin} {
          incr below
        }
      }
      lappend fails $count
      lappend repaired $below
    }
    set estimate_fails [llength [lmap row $rows {if {[lindex $row 1] < 0} {set row} else continue}]]
    set extracted_fails [llength [lmap row $rows {if {[lindex $row 2] < 0} {set row} else continue}]]
    puts $channel [format "%-7s %6d %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %8d %8d  %-12s %s" $class [llength $rows] \
      [mean $shift] [tcl::mathfunc::min {*}$shift] [percentile $loss 0.99] [percentile $loss 0.999] \
      [mean [lmap row $rows {lindex $row 3}]] [mean [lmap row $rows {lindex $row 4}]] \
      $estimate_fails $extracted_fails [join $fails /] [join $repaired /]]
  }
  puts $channel ""
}

# Clock and data parts of the focus path, cell and wire apart. In the
# expanded report an input pin line has no load column and carries the
# wire delay.
proc focus_parts {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {Startpoint: (\S+)} $text -> start]} {
    error "no path in $file"
  }
  set parts [dict create]
  foreach part {launch_cell launch_wire data_cell data_wire capture_cell capture_wire} {
    dict set parts $part 0.0
  }
  set block arrival
  set part launch
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set block required
      set part capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (uncertainty|reconvergence pessimism)} $line -> delay - name]} {
      dict set parts [lindex $name 0] $delay
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> delay]} {
      dict set parts hold $delay
      continue
    }
    if {[string match "*data required time*" $line]} break
    if {![regexp {^([-0-9. ]+)[v^] (\S+)} $line -> numbers pin]} continue
    if {$block eq "arrival" && [string first $start/ $pin] == 0 && [string match */CLK $pin]} {
      set kind [expr {[llength $numbers] == 3 ? "wire" : "cell"}]
      dict set parts launch_$kind [expr {[dict get $parts launch_$kind] + [lindex $numbers end-1]}]
      set part data
      continue
    }
    set kind [expr {[llength $numbers] == 3 ? "wire" : "cell"}]
    dict set parts ${part}_$kind [expr {[dict get $parts ${part}_$kind] + [lindex $numbers end-1]}]
  }
  return $parts
}

proc focus_table {channel} {
  global drift_dir focus_pin
  puts $channel "FF $focus_pin (ps)"
  puts $channel [format "%-10s %7s %8s %8s %8s %8s" side derated slack arrival capture required]
  foreach side {estimate extracted} {
    foreach row [read_table $drift_dir/FF_$side.focus.tsv] {
      lassign $row derated slack launch data capture required
      puts $channel [format "%-10s %7s %8.2f %8.2f %8.2f %8.2f" $side $derated $slack \
        [expr {$launch + $data}] $capture $required]
    }
  }
  set before [focus_parts $drift_dir/FF_estimate.focus.rpt]
  set after [focus_parts $drift_dir/FF_extracted.focus.rpt]
  puts $channel [format "%-24s %9s %9s %9s" part estimate extracted shift]
  dict for {part value} $before {
    set value2 [dict get $after $part]
    puts $channel [format "%-24s %9.2f %9.2f %9.2f" $part $value $value2 [expr {$value2 - $value}]]
  }
  puts $channel ""
}

proc load_table {channel} {
  global drift_dir slew_floor slew_limit
  foreach side {estimate extracted} {
    set slew($side) {}
    set load($side) {}
    foreach row [read_table $drift_dir/SS_$side.loads.tsv] {
      lassign $row kind name value total wire net
      if {$kind eq "pin"} {
        dict set slew($side) $name $value
        set net_of($name) $net
      } else {
        dict set load($side) $name [list $total $wire]
        set net_load($side,$net) [list $name $total]
      }
    }
  }

  # Pins near the limit on either side
  set ratios {}
  set over {}
  set missing 0
  dict for {name after} $slew(extracted) {
    if {![dict exists $slew(estimate) $name]} {
      if {$after > $slew_floor} {
        incr missing
      }
      continue
    }
    set before [dict get $slew(estimate) $name]
    if {max($before, $after) <= $slew_floor || $before <= 0} continue
    lappend ratios [expr {$after / $before}]
    if {$after > $slew_limit} {
      lappend over [list $name $before $after]
    }
  }
  puts $channel "SS slew above $slew_floor ps on either side: [llength $ratios] pins, $missing extracted pins without an estimate"
  puts $channel [format "ratio extracted/estimate: mean %.3f median %.3f p99 %.3f p99.9 %.3f max %.3f min %.3f" \
    [mean $ratios] [percentile $ratios 0.5] [percentile $ratios 0.99] [percentile $ratios 0.999] \
    [tcl::mathfunc::max {*}$ratios] [tcl::mathfunc::min {*}$ratios]]
  set worst_ratio [tcl::mathfunc::max {*}$ratios]
  puts $channel [format "slew margin for every pin under %.0f ps: %.1f %%" $slew_limit [expr {100.0 * (1.0 - 1.0 / $worst_ratio)}]]
  puts $channel "extracted over $slew_limit ps: [llength $over] pins, worst ten:"
  foreach row [lrange [lsort -real -decreasing -index 2 $over] 0 9] {
    lassign $row name before after
    puts $channel [format "  %-40s estimate %6.1f extracted %6.1f ratio %.3f" $name $before $after [expr {$after / $before}]]
  }
  set under [llength [lmap row $over {if {[lindex $row 1] <= $slew_limit} {set row} else continue}]]
  puts $channel "of these, $under were at or under the limit on the estimate"

  # Over-limit pins by net, with the margin that would have kept each net's
  # worst pin under the limit after repair to the lowered target
  set nets {}
  foreach row $over {
    lassign $row name before after
    set net $net_of($name)
    if {![dict exists $nets $net] || [lindex [dict get $nets $net] 2] < $after} {
      dict set nets $net [list [expr {[dict exists $nets $net] ? [lindex [dict get $nets $net] 0] + 1 : 1}] $before $after $name]
    } else {
      dict set nets $net [lreplace [dict get $nets $net] 0 0 [expr {[lindex [dict get $nets $net] 0] + 1}]]
    }
  }
  puts $channel "by net: [dict size $nets] nets"
  puts $channel [format "  %-24s %4s %-22s %8s %8s %8s %8s %7s" net pins "worst pin" estimate extracted \
    "load est" "load ext" margin]
  set rows {}
  dict for {net values} $nets {
    lassign $values count before after name
    lappend rows [list $net $count $name $before $after [expr {100.0 * (1.0 - $before / $after)}]]
  }
  foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row net count name before after margin
    set loads {}
    foreach side {estimate extracted} {
      lappend loads [expr {[info exists net_load($side,$net)] ? [lindex $net_load($side,$net) 1] : "-"}]
    }
    set driver [expr {[info exists net_load(extracted,$net)] ? [lindex $net_load(extracted,$net) 0] : "port"}]
    puts $channel [format "  %-24s %4d %-22s %8.1f %8.1f %8s %8s %6.1f%%  %s" $net $count $name $before $after \
      {*}$loads $margin $driver]
  }
  puts $channel ""

  # Net loads
  foreach limit {0 10 20} {
    set total_ratios {}
    set wire_ratios {}
    set sum_before 0.0
    set sum_after 0.0
    dict for {name after} $load(extracted) {
      if {![dict exists $load(estimate) $name]} continue
      lassign [dict get $load(estimate) $name] total0 wire0
      lassign $after total wire
      if {max($total, $total0) <= $limit || $total0 <= 0} continue
      lappend total_ratios [expr {$total / $total0}]
      if {$wire0 > 0.5} {
        lappend wire_ratios [expr {$wire / $wire0}]
        set sum_before [expr {$sum_before + $wire0}]
        set sum_after [expr {$sum_after + $wire}]
      }
    }
    puts $channel [format "SS nets with load above %d fF: %d, load ratio median %.3f p99 %.3f p99.9 %.3f max %.3f" \
      $limit [llength $total_ratios] [percentile $total_ratios 0.5] [percentile $total_ratios 0.99] \
      [percentile $total_ratios 0.999] [tcl::mathfunc::max {*}$total_ratios]]
    puts $channel [format "  wire cap ratio (wire over 0.5 fF, %d nets): sum %.3f median %.3f p10 %.3f p90 %.3f p99 %.3f" \
      [llength $wire_ratios] [expr {$sum_after / $sum_before}] [percentile $wire_ratios 0.5] \
      [percentile $wire_ratios 0.1] [percentile $wire_ratios 0.9] [percentile $wire_ratios 0.99]]
  }
  puts $channel ""
}

# Sign-off's own endpoint slacks against this session's extracted ones
proc signoff_table {channel corner} {
  global drift_dir signoff_dir
  set file $signoff_dir/timing/func/$corner/sta.tsv
  if {![file exists $file]} {
    error "missing $file"
  }
  set ours {}
  foreach row [read_table $drift_dir/${corner}_extracted.hold.tsv] {
    dict set ours [lindex $row 0] [lindex $row 2]
  }
  set source [open $file]
  set compared 0
  set absent 0
  set largest 0.0
  set largest_pin ""
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} continue
    set name [lindex $fields 5]
    if {![dict exists $ours $name]} {
      incr absent
      continue
    }
    set difference [expr {abs([dict get $ours $name] - 1000.0 * [lindex $fields 4])}]
    incr compared
    if {$difference > $largest} {
      set largest $difference
      set largest_pin $name
    }
  }
  close $source
  puts $channel [format "%s sign-off hold slacks: %d matched, %d not timed here, largest difference %.2f ps (%s)" \
    $corner $compared $absent $largest $largest_pin]
}

# The route ECO's session against one corner a session on sign-off's
# parasitics. A positive difference is slack that the ECO's session sees
# and sign-off does not, which the route ECO's hold margin has to cover.
proc session_table {channel corner} {
  global drift_dir
  set reference {}
  foreach row [read_table $drift_dir/${corner}_extracted.hold.tsv] {
    dict set reference [lindex $row 0] [lindex $row 2]
  }
  set unmatched 0
  set rows {}
  foreach row [read_table $drift_dir/${corner}_session.hold.tsv] {
    lassign $row name class slack
    if {![dict exists $reference $name]} {
      incr unmatched
      continue
    }
    set other [dict get $reference $name]
    dict lappend rows $class [list [expr {$slack - $other}] $slack $other $name]
    dict lappend rows all [list [expr {$slack - $other}] $slack $other $name]
  }
  puts $channel "$corner hold, route ECO session minus one-corner session on sign-off's parasitics (ps), $unmatched session endpoints without a match"
  puts $channel [format "%-7s %6s %7s %7s %7s %7s  %s" class count mean most p99 p999 "most among session slacks under 20 ps"]
  foreach class {macro data scan gate output other all} {
    if {![dict exists $rows $class]} continue
    set list [dict get $rows $class]
    set shift [lmap row $list {lindex $row 0}]
    set near [lmap row $list {if {[lindex $row 1] < 20.0} {set row} else continue}]
    set worst_near "none"
    if {[llength $near]} {
      set row [lindex [lsort -real -decreasing -index 0 $near] 0]
      set worst_near [format "%.2f at %s (%.2f against %.2f), %d endpoints" [lindex $row 0] [lindex $row 3] \
        [lindex $row 1] [lindex $row 2] [llength $near]]
    }
    puts $channel [format "%-7s %6d %7.2f %7.2f %7.2f %7.2f  %s" $class [llength $list] [mean $shift] \
      [tcl::mathfunc::max {*}$shift] [percentile $shift 0.99] [percentile $shift 0.999] $worst_near]
  }
  puts $channel ""
}

# SS slew in the route ECO's session against sign-off's parasitics
proc session_slew_table {channel} {
  global drift_dir slew_floor
  foreach side {session extracted} {
    set slew($side) {}
    foreach row [read_table $drift_dir/SS_$side.loads.tsv] {
      lassign $row kind name value
      if {$kind eq "pin"} {
        dict set slew($side) $name $value
      }
    }
  }
  set ratios {}
  set worst {}
  dict for {name value} $slew(session) {
    if {![dict exists $slew(extracted) $name]} continue
    set other [dict get $slew(extracted) $name]
    if {max($value, $other) <= $slew_floor || $value <= 0} continue
    set ratio [expr {$other / $value}]
    lappend ratios $ratio
    if {$worst eq "" || $ratio > [lindex $worst 0]} {
      set worst [list $ratio $name $value $other]
    }
  }
  if {![llength $ratios]} {
    error "no pin above $slew_floor ps on either side"
  }
  puts $channel [format "SS slew above %.0f ps on either side: %d pins, sign-off's parasitics over the session's: median %.4f p99 %.4f max %.4f (%s, %.1f against %.1f ps)" \
    $slew_floor [llength $ratios] [percentile $ratios 0.5] [percentile $ratios 0.99] {*}$worst]
  puts $channel ""
}

proc compare_route {} {
  global drift_dir
  set channel [open $drift_dir/route_drift.txt w]
  foreach corner {FF SS} {
    session_table $channel $corner
  }
  session_slew_table $channel
  close $channel
  puts [exec cat $drift_dir/route_drift.txt]
}

proc compare {} {
  global drift_dir
  set channel [open $drift_dir/drift.txt w]
  foreach corner {FF SS} {
    hold_table $channel $corner
  }
  # The tree stage's view, before the route stage's repairs
  foreach corner {FF SS} {
    hold_table $channel $corner placement
  }
  focus_table $channel
  load_table $channel
  foreach corner {FF SS} {
    signoff_table $channel $corner
  }
  close $channel
  puts [exec cat $drift_dir/drift.txt]
}

# Sessions of one thread each, at most four at a time, then the tables
proc run_sides {sides} {
  global drift_dir
  set jobs {}
  foreach corner {FF SS} {
    foreach side $sides {
      set log $drift_dir/${corner}_$side.log
      set command "DRIFT_STAGE=$side DRIFT_CORNER=$corner openroad -no_init -threads 1 -exit $::drift_script > $log 2>&1"
      lappend jobs [list $log [open "|[list sh -c $command]" r]]
    }
  }
  foreach job $jobs {
    lassign $job log channel
    if {[catch {close $channel} message]} {
      error "session failed, see $log: $message"
    }
  }
}
set drift_script [file normalize [info script]]

switch -- $stage {
  placement -
  estimate -
  session -
  extracted {
    if {$corner ni {FF SS}} {
      error "DRIFT_CORNER must be FF or SS"
    }
    time_side $stage
  }
  compare {
    compare
  }
  route {
    run_sides {session extracted}
    compare_route
  }
  all {
    foreach sides {{estimate extracted} {placement}} {
      run_sides $sides
    }
    compare
  }
  default {
    error "DRIFT_STAGE must be placement, estimate, extracted, session, compare, route or all"
  }
}
