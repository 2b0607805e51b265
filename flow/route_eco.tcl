# Small repairs on the routed database, with every routed cell held in place
source [file join [file dirname [info script]] settings.tcl]
set flow_scripts [file dirname [file normalize [info script]]]

# ECO_MODE names the session: shift, func, route or check. The two repair
# sessions leave the touched nets with new guides and no wires, so that one
# detailed route serves both modes.
if {[info exists ::env(ECO_MODE)]} {
  set eco_mode $::env(ECO_MODE)
} else {
  set eco_mode func
}
switch $eco_mode {
  shift {
    set eco_input 8_droute.odb
    set eco_output 8_eco_shift.odb
  }
  func {
    set eco_input 8_eco_shift.odb
    set eco_output 8_eco_placed.odb
  }
  route {
    set eco_input 8_eco_placed.odb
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
    error "ECO_MODE must be shift, func, route, swap or check, not $eco_mode"
  }
}
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}

# At most this many new cells in each hold repair pass, about 0.2 % of the block
set eco_buffer_percent 0.2
if {[info exists ::env(ECO_THREADS)]} {
  set eco_threads $::env(ECO_THREADS)
} else {
  set eco_threads $route_threads
}

# A session with both corners on extracted parasitics and one mode's
# constraints. The SDC puts the port budgets on the register nearest the
# mean clock arrival, so the parasitics are read ahead of it, as sign-off
# reads them. The shift SDC is read without its case analysis: an ICG whose
# SE is held at 1 passes no rising edge in OpenSTA, and the gated registers
# would drop out of both the mean and the hold checks. Read so, the scan
# inputs' hold slack on r2 came within 0.2 ps of sign-off's.
proc open_eco_session {database sdc spef {case_analysis 1}} {
  global platform clock_wire_layer route_layer_min signal_layer_max dont_use slvt_lef flow_scripts
  # One set of RC rules serves both corners. The extraction runs in a
  # session of its own, so that this session's database keeps the router's
  # wires as they are (flow/extract.tcl says why).
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec openroad -no_init -threads 4 -exit $flow_scripts/extract.tcl \
                >@ stdout 2>@ stderr} message]} {
    error "extraction failed: $message"
  }
  read_db $database
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $slvt_lef
  }
  read_corners
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }

  set ::clock_tree_built 1
  if {$case_analysis} {
    read_sdc $sdc
  } else {
    rename set_case_analysis held_case_analysis
    proc set_case_analysis {args} {}
    read_sdc $sdc
    rename set_case_analysis {}
    rename held_case_analysis set_case_analysis
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $route_layer_min-$signal_layer_max -clock M4-$signal_layer_max
  set_dont_use [get_lib_cells [concat $dont_use *_ASAP7_75t_R]]
}

# Worst slacks and electrical misses of the session's mode
proc report_eco {stage} {
  global report_dir
  set channel [open $report_dir/eco_${stage}_timing.txt w]
  foreach corner {SS FF} {
    puts $channel [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts $channel [format "hold endpoints below 0: %d  slew misses: %d  capacitance misses: %d" \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  close $channel
  report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $report_dir/eco_${stage}_paths.txt
  report_checks -path_delay min -corner SS -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    >> $report_dir/eco_${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_${stage}_electrical.txt
}

# Master and place of every cell
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set block {}

# Timing only
if {$eco_mode eq "check"} {
  set_thread_count 4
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

if {$eco_mode eq "swap"} {
  set_thread_count 4
  open_eco_session $flow_dir/$eco_input $sdc_func $flow_dir/8_swap_input.spef
  set block [ord::get_db_block]
  report_eco swap_before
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
  report_eco swap_after
  global_connect
  write_db $flow_dir/$eco_output
  exit
}

# Repair sessions
if {$eco_mode in {shift func}} {
  set_thread_count 4
  if {$eco_mode eq "shift"} {
    open_eco_session $flow_dir/$eco_input $sdc_shift $flow_dir/8_eco_shift_input.spef 0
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
  global_route -start_incremental
  set before [cell_state]

  # Sizing first, then buffers
  if {$eco_mode eq "func"} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
      -skip_pin_swap -skip_buffer_removal -verbose
  }
  # The buffer cap ends a repair with RSZ-0060. Misses are repaired first,
  # since on r3-closure a single pass to the margin spent the cap on 528
  # endpoints under it and left two at -13.7 ps. What either pass leaves
  # shows in the report after it.
  foreach margin [list 0 [dict get $hold_margins route]] {
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $eco_buffer_percent \
        -verbose} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "hold repair to $margin ps stopped at the cap of $eco_buffer_percent % new buffers"
    }
  }
  if {$eco_mode eq "func"} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
      -skip_pin_swap -skip_buffer_removal -verbose
  }

  # Legalisation moves only new and resized cells. A routed cell that moved
  # would take its neighbours' wires with it.
  set locked {}
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now eq $state} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set movable 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      incr movable
    }
  }
  puts "cells locked: [llength $locked], free to move: $movable"
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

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
  # A removed cell's nets are not traced here, and the repairs are set up to remove none.
  if {$removed > 0} {
    error "the repair removed $removed cells"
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

# Route session
# The touched nets are routed in a scratch database in which every other
# net is held as special wires, so the router sees only them (held_route.py
# says why). Its result is read back here for the checks.
set routed_db $flow_dir/[file rootname $eco_output]_routed.odb
set ::env(HELD_INPUT) $flow_dir/$eco_input
set ::env(HELD_OUTPUT) $routed_db
set ::env(HELD_TAG) eco
set ::env(ROUTE_THREADS) $eco_threads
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
