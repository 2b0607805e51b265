# Small repairs on the routed database, with every routed cell held in place
source [file join [file dirname [info script]] settings.tcl]
source_settings repair groute route cts
set flow_scripts [file dirname [file normalize [info script]]]
source [file join $flow_scripts clock_structure.tcl]

# ECO_MODE names the session: trim, shift, func, route, slew, reroute or
# check. The trim session trims the clock skew, and the two repair sessions
# leave the touched nets with new guides and no wires, so that one detailed
# route serves all three. The slew session repairs what that route took over
# the slew bar, and reroute routes its nets.
if {[info exists ::env(ECO_MODE)]} {
  set eco_mode $::env(ECO_MODE)
} else {
  set eco_mode func
}
switch $eco_mode {
  trim {
    set eco_input 8_droute.odb
    set eco_output 8_eco_trim.odb
  }
  shift {
    set eco_input 8_eco_trim.odb
    set eco_output 8_eco_shift.odb
  }
  func {
    set eco_input 8_eco_shift.odb
    set eco_output 8_eco_placed.odb
  }
  route {
    set eco_input 8_eco_placed.odb
    set eco_output 8_eco_routed.odb
  }
  slew {
    set eco_input 8_eco_routed.odb
    set eco_output 8_eco_slew.odb
  }
  reroute {
    set eco_input 8_eco_slew.odb
    set eco_output 8_eco.odb
  }
  check {
    set eco_input 8_eco.odb
    set eco_output {}
  }
  swap {
    set eco_input 8_droute.odb
    set eco_output 8_swap.odb
  }
  default {
    error "ECO_MODE must be trim, shift, func, route, slew, reroute, swap or check, not $eco_mode"
  }
}
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}

# At most this many new cells in each hold repair pass, about 0.2 % of the block
set eco_buffer_percent 0.2

# Margins of this stage
# The session extracts the routed block and times it, so its hold margin
# covers what separates it from sign-off and what the block's hold loses
# when a top times it flat. On r9-release's routed block
# (scripts/estimate_drift.tcl, DRIFT_STAGE=route; physical document, section
# Repair margins) this session gave at most 0.97 ps more FF hold slack than
# one corner a session on sign-off's parasitics, over 33,718 endpoints, and
# the same slews. The sign-off tool's closing notes give 4 to 6 ps less hold
# inside a block timed flat at a top than alone. Hence 1 + 5 ps. A new
# buffer's wires, which the session does not see, only add hold slack. The
# global-route margin (hold_margins in flow/settings/repair.tcl) is not used
# here: on r9-release its 10 ps spent 313 of the stage's 314 hold buffers on
# endpoints that already had 0.9 to 10 ps, and took the rows to 0.541.
set route_hold_margin 6.0
# Slew and load: the same slews as sign-off's, and 5 % for the wires of the
# merged and new nets, which the session does not see.
set route_slew_margin 5
set route_cap_margin 5
# Clock pins: sign-off bounds the slew at the registers' and macros' clock
# pins at TT (60 ps, the specification's clock_slew_ps). This session times
# SS, where r14-release's slowest clock pins were 5 to 8 % slower than at
# TT (78.9 against 75.2 ps at u_sequencer/pass_start_q_reg/CLK), so its bar
# is 58 ps at SS, about 54 ps at TT. The pins over it on one clock net, in
# groups of pins within 15 um (Manhattan) of the group's first, get a clock
# buffer of this cell each, at the group's centre, which drives them.
set route_clock_slew_bar 58.0
set route_clock_slew_buffer BUFx6f_ASAP7_75t_SL
set route_clock_slew_reach 15
if {[info exists ::env(ECO_THREADS)]} {
  set eco_threads $::env(ECO_THREADS)
} else {
  set eco_threads $route_threads
}

source [file join $flow_scripts eco_session.tcl]

set block {}

# Legalisation that moves only new and changed cells: a routed cell that
# moved would take its neighbours' wires with it.
proc legalise_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now eq [dict get $before $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "cells locked: [llength $locked]"
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Timing only
if {$eco_mode eq "check"} {
  set_thread_count $flow_threads
  if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) eq "shift"} {
    open_eco_session $flow_dir/$eco_input $sdc_shift $flow_dir/8_eco.spef 0
    report_eco check_shift
  } else {
    open_eco_session $flow_dir/$eco_input $sdc_func $flow_dir/8_eco.spef
    report_eco check_func
  }
  exit
}

# Flavour swap
# A driver whose net breaks the slew limit takes its SLVT twin, which has
# the same footprint and pins, so no wire moves and the routing stands.
# This serves while the route session's detailed route cannot finish.
proc slew_violators {} {
  global report_dir
  set file $report_dir/eco_swap_slew.txt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}

# The drivers of the nets that break the slew limit take their SLVT twins
proc swap_slew_drivers {} {
  set block [ord::get_db_block]
  set swapped {}
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set master [[$inst getMaster] getName]
      if {[dict exists $swapped [$inst getName]] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
        error "$master on [$inst getName] has no SLVT twin of its size"
      }
      replace_cell [$inst getName] ${base}_ASAP7_75t_SL
      dict set swapped [$inst getName] "$master -> ${base}_ASAP7_75t_SL"
    }
  }
  dict for {name change} $swapped {
    puts "swapped $name: $change"
  }
  puts "drivers swapped: [dict size $swapped]"
}

if {$eco_mode eq "swap"} {
  set_thread_count $flow_threads
  open_eco_session $flow_dir/$eco_input $sdc_func $flow_dir/8_swap_input.spef
  set block [ord::get_db_block]
  report_eco swap_before
  swap_slew_drivers
  report_eco swap_after
  global_connect
  write_db $flow_dir/$eco_output
  exit
}

# Hold buffer recovery
# The tree and global-route stages repair hold to their margin on estimates.
# Extracted, most of those buffers' paths hold tens of ps more. On release
# 1.0's outline the routed block filled more of its rows than the
# specification's 53 % within one point allows once this stage's own cells
# were added (r9-release: 0.541), and the recovery took out 150 buffers.
# Release 1.1's outline is derived for the band with routing's growth in
# (r13-repairs' floorplan forecast: 0.524), so it needs no recovery, while
# the 150 merged nets and the resizing that their drivers then needed gave
# the held route 505 nets, which had not converged after ten attempts
# (r13-repairs). recovery_count is therefore 0; the code stays for an
# outline that needs it, and make vt-share measures the rows.
# A hold buffer goes when the worst hold path through it, at either corner,
# has at least its own largest delay at SS plus recovery_guard of slack, in
# the func mode as the session stands after the earlier removals and in the
# shift mode as the shift session found it. Largest slack first, and one per
# chain of hold buffers, since the shift mode is not timed again here. Its
# driver then drives its loads, and the merged net is routed again. At most
# recovery_count buffers go, so that the nets to route stay few.
set recovery_guard 15.0
set recovery_count 0
# The driver's setup slack must stay at least this, since it takes the
# buffer's loads.
set recovery_setup_slack 30.0

proc hold_buffer_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] && [string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack > 1e5} {
    return inf
  }
  return $slack
}

# Worst hold slack through each hold buffer's output, in ps
proc write_buffer_slack {file} {
  set channel [open $file w]
  foreach inst [hold_buffer_insts] {
    puts $channel "[$inst getName]\t[pin_slack [get_pins [$inst getName]/Y] min]"
  }
  close $channel
}

# The first hold buffer of the chain that holds this one
proc chain_root {inst} {
  set seen {}
  while {1} {
    dict set seen [$inst getName] 1
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [$inst getName]
    }
    set up ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set up [$iterm getInst]
      }
    }
    if {$up eq "" || ![string match hold* [$up getName]] || [dict exists $seen [$up getName]]} {
      return [$inst getName]
    }
    set inst $up
  }
}

# Largest delay of a buffer through A to Y at SS, in ps
proc buffer_delay {name} {
  set worst 0.0
  foreach arc [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    foreach value [concat [get_property $arc delay_max_rise] [get_property $arc delay_max_fall]] {
      if {$value ne "" && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc recover_hold_buffers {shift_file} {
  global recovery_guard recovery_count recovery_setup_slack report_dir
  set block [ord::get_db_block]
  if {![file exists $shift_file]} {
    error "no shift-mode slack of the hold buffers: $shift_file"
  }
  set shift {}
  set channel [open $shift_file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name slack
    dict set shift $name $slack
  }
  close $channel

  set candidates {}
  foreach inst [hold_buffer_insts] {
    set name [$inst getName]
    if {![dict exists $shift $name] || [dict get $shift $name] eq "inf"} continue
    set slack [pin_slack [get_pins $name/Y] min]
    if {$slack eq "inf"} continue
    set least [expr {min($slack, [dict get $shift $name])}]
    # This only shortens the list: a buffer under twice the guard could
    # qualify only with a delay under the guard (the 150 taken on the trial
    # of r10-release delayed 19.9 to 44.5 ps at SS).
    if {$least < 2 * $recovery_guard} continue
    lappend candidates [list $name $least]
  }
  set log [open $report_dir/eco_recovered_buffers.txt w]
  puts $log "buffer\tslack_before\tshift_slack\tdelay_ss\tdriver_setup\tmerged_net"
  set chains {}
  set merged {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {[llength $merged] >= $recovery_count} break
    lassign $candidate name
    set inst [$block findInst $name]
    set root [chain_root $inst]
    if {[dict exists $chains $root]} continue
    set delay [buffer_delay $name]
    set needed [expr {$delay + $recovery_guard}]
    set slack [pin_slack [get_pins $name/Y] min]
    if {$slack eq "inf" || $slack < $needed || [dict get $shift $name] < $needed} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set setup [pin_slack $driver_pin max]
    if {$setup ne "inf" && $setup < $recovery_setup_slack} continue
    remove_buffers [get_cells $name]
    if {[$block findInst $name] ne "NULL"} {
      puts "hold buffer $name stays: remove_buffers kept it"
      continue
    }
    set net [$driver getNet]
    dict set chains $root 1
    lappend merged $driver
    puts $log [format "%s\t%.2f\t%.2f\t%.2f\t%s\t%s" $name $slack [dict get $shift $name] $delay $setup [$net getName]]
  }
  close $log
  puts "hold buffers recovered: [llength $merged] of [llength $candidates] with at least [expr {2 * $recovery_guard}] ps in both modes"
  # The drivers' output pins, whose nets are routed again
  return $merged
}

# Skew trimming session
# The tree stage trimmed the skew on placement estimates, and routing moves
# the arrivals: on r12-clock-power the spread grew from 50.9 ps on those
# estimates to 64.3 ps routed at SS, over the 60 ps bound, with 48 flops of
# the solver's reciprocal early. This session times the extracted block
# without derates, as the clock tree check reads it, and pads the early
# branches (trim_routed_skew in flow/clock_structure.tcl). It is a session
# of its own because OpenSTA crashed (signal 11 in delaysInvalidFromFanin)
# when a session read its SDC again after the trim's edits. The new cells
# are legalised with every other cell locked, and the nets that they touch
# lose their wires; the route session routes every net without a wire.
if {$eco_mode eq "trim" && !$route_skew_trim} {
  read_db $flow_dir/$eco_input
  puts "routed skew trim: off (route_skew_trim in flow/settings/route.tcl)"
  write_db $flow_dir/$eco_output
  exit
}
if {$eco_mode eq "trim"} {
  set_thread_count $flow_threads
  open_eco_session $flow_dir/$eco_input $sdc_func $flow_dir/8_eco_trim_input.spef
  set block [ord::get_db_block]
  unset_timing_derate
  set before [cell_state]
  lassign [trim_routed_skew core_clk $route_skew_window $clock_trim_cell $clock_trim_step] \
    low high trimmed_low trimmed_high added
  puts [format "routed skew trim of core_clk: sinks %.1f to %.1f ps, %d delay cells in, then %.1f to %.1f ps (the new nets timed without wires)" \
    $low $high $added $trimmed_low $trimmed_high]
  legalise_changed $before
  set touched {}
  set new 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr new
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  if {$new != $added} {
    error "routed skew trim: $new new cells for $added added"
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "trim cells: $new, nets to route again: [dict size $touched]"
  global_connect
  write_db $flow_dir/$eco_output
  exit
}

# Repair sessions
if {$eco_mode in {shift func}} {
  set_thread_count $flow_threads
  if {$eco_mode eq "shift"} {
    open_eco_session $flow_dir/$eco_input $sdc_shift $flow_dir/8_eco_shift_input.spef 0
    # Every hold buffer's slack in this mode, for the recovery in the func session
    write_buffer_slack $flow_dir/8_eco_shift_buffers.tsv
    # Only the scan inputs miss hold in shift mode. The register paths keep
    # their sign-off slack and are left alone, to keep the change small.
    set_false_path -hold -from [all_registers]
  } else {
    open_eco_session $flow_dir/$eco_input $sdc_func $flow_dir/8_eco_func_input.spef
  }
  set block [ord::get_db_block]
  report_eco ${eco_mode}_before

  # The global routes as they stand, with the layer adjustments of the first route
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set before [cell_state]
  # The recovery runs ahead of the incremental global route, which cannot
  # follow a merged net (GRT-0703). The merged nets lose their wires here.
  set recovered_drivers {}
  if {$eco_mode eq "func"} {
    set recovered_drivers [recover_hold_buffers $flow_dir/8_eco_shift_buffers.tsv]
    foreach iterm $recovered_drivers {
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -start_incremental

  # Flavour swaps and sizing, then buffers
  if {$eco_mode eq "func"} {
    swap_slew_drivers
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
    repair_timing -setup -setup_margin $route_setup_margin -skip_buffering -skip_gate_cloning \
      -skip_pin_swap -skip_buffer_removal -verbose
  }
  # The buffer cap ends a repair with RSZ-0060. Misses are repaired first,
  # since on r3-closure a single pass to the margin spent the cap on 528
  # endpoints under it and left two at -13.7 ps. What either pass leaves
  # shows in the report after it.
  foreach margin [list 0 $route_hold_margin] {
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $eco_buffer_percent \
        -verbose} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "hold repair to $margin ps stopped at the cap of $eco_buffer_percent % new buffers"
    }
  }
  if {$eco_mode eq "func"} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_buffering -skip_gate_cloning \
      -skip_pin_swap -skip_buffer_removal -verbose
  }

  legalise_changed $before

  # Changed cells and their nets
  set after [cell_state]
  set added 0
  set resized 0
  set moved 0
  set removed 0
  set touched {}
  dict for {name state} $after {
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      if {$old eq $state} continue
      if {[lindex $old 0] ne [lindex $state 0]} {
        incr resized
      }
      if {[lrange $old 1 end] ne [lrange $state 1 end]} {
        incr moved
      }
    } else {
      incr added
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  puts "cells added: $added, resized: $resized, moved: $moved, removed: $removed"
  # Only the recovery removes cells, and it names the merged nets; the
  # repairs are set up to remove none.
  if {$removed != [llength $recovered_drivers]} {
    error "the session removed $removed cells and the recovery [llength $recovered_drivers]"
  }
  foreach iterm $recovered_drivers {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "a recovered buffer's driver [[$iterm getInst] getName] lost its net"
    }
    dict set touched [$net getName] $net
  }

  # The touched nets lose their wires here and are routed again in the route session.
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets to route again: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $report_dir/eco_${eco_mode}_congestion.rpt

  report_eco ${eco_mode}_after
  global_connect
  write_db $flow_dir/$eco_output
  exit
}

# Slew session
# The route session's held route releases the held neighbours of its markers
# and routes them again, and a longer new wire can take a net over the slew
# limit after the sessions that repair slew (r12-clock-power: six pins of a
# 111-load net at 321.7 ps at FF). This session extracts the routed block and
# buffers every net over the slew bar, and every clock net with pins over
# the clock-slew bar. Their nets lose their wires for the reroute session,
# which is the route session again. With nothing over either bar the
# database passes on unchanged.
if {$eco_mode eq "slew"} {
  set_thread_count $flow_threads
  open_eco_session $flow_dir/$eco_input $sdc_func $flow_dir/8_eco_slew_input.spef
  set block [ord::get_db_block]
  report_eco slew_before
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set before [cell_state]
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose

  # Clock pins over the clock-slew bar (route_clock_slew_bar): repair_design
  # leaves clock nets alone. On r14-release the clock pins over sign-off's
  # limit sat at the far end of long leaf wires (58 um from a BUFx12f leaf
  # buffer of the stitching stage to u_sequencer/pass_start_q_reg, 45 um
  # from a macro-clock delay buffer to u_output/u_result_ram1/u_macro).
  source [file join $flow_scripts clock_network.tcl]
  set clock_slew_buffers 0
  foreach name [dict keys [dict get [clock_network] nets]] {
    set net [$block findNet $name]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {!([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew eq "NaN"} {
        error "no slew at clock pin [get_full_name $pin]"
      }
      if {$slew > $route_clock_slew_bar} {
        lappend far $iterm
        puts "clock pin over the clock-slew bar: [get_full_name $pin] [format %.1f $slew] ps on $name"
      }
    }
    # The pins in groups, each within route_clock_slew_reach of its first
    # pin (r14-release: three registers of one leaf net 28 um from their
    # buffer and a fourth 38 um from them), and a buffer for each group
    set groups {}
    foreach iterm $far {
      set box [[$iterm getInst] getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] gx gy members
        if {abs($cx - $gx) + abs($cy - $gy) <= $route_clock_slew_reach * [$block getDbUnitsPerMicron]} {
          lset groups $g [list $gx $gy [concat $members [list [list $iterm $cx $cy]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $cx $cy [list [list $iterm $cx $cy]]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      set index [incr clock_slew_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $route_clock_slew_buffer] "clock_slew$index"]
      set new_net [odb::dbNet_create $block "clock_slew${index}_net"]
      $new_net setSigType CLOCK
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      puts "clock buffer clock_slew$index ($route_clock_slew_buffer) drives [llength $members] pins of $name"
    }
  }
  puts "clock buffers for slew: $clock_slew_buffers"

  legalise_changed $before

  set touched {}
  set changed 0
  set after [cell_state]
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      error "the slew repair removed $name"
    }
  }
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "slew repair: cells added or changed: $changed, nets to route again: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $report_dir/eco_slew_congestion.rpt
  report_eco slew_after
  global_connect
  write_db $flow_dir/$eco_output
  exit
}

# Route session
# The touched nets are routed in a scratch database in which every other
# net is held as special wires, so the router sees only them (held_route.py
# says why). Its result is read back here for the checks.
set routed_db $flow_dir/[file rootname $eco_output]_routed.odb
set ::env(HELD_INPUT) $flow_dir/$eco_input
set ::env(HELD_OUTPUT) $routed_db
# The reroute session's reports and attempts stand apart from the route
# session's, which they would otherwise replace
set ::env(HELD_TAG) [expr {$eco_mode eq "reroute" ? "eco_reroute" : "eco"}]
set ::env(ROUTE_THREADS) $eco_threads
# A held route of the route session that a stop ended resumes where its
# report left it, from the phase (route or check), attempt and database
# named in HELD_RESUME (the reroute session starts afresh), with
# the attempts' files of its folder and the reports of their checks in place
if {$eco_mode eq "route" && [info exists ::env(HELD_RESUME)]} {
  lassign $::env(HELD_RESUME) ::env(HELD_PHASE) ::env(HELD_ATTEMPT) ::env(HELD_INPUT)
  puts "held route resumed: phase $::env(HELD_PHASE), attempt $::env(HELD_ATTEMPT), from $::env(HELD_INPUT)"
}
file delete -force $routed_db
if {[catch {exec openroad -python -exit $flow_scripts/held_route.py \
              >@ stdout 2>@ stderr} message]} {
  error "held route failed: $message"
}
read_db $routed_db
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_min-$signal_layer_max -clock M4-$signal_layer_max

# Checks
if {![design_is_routed]} {
  error "unrouted nets remain"
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.txt]
puts "nets with antenna violations: $antenna_nets"

global_connect
write_db $flow_dir/$eco_output
file delete $routed_db
