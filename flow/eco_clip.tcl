# Clip-drop ECO on the base's routed database: patched logic, scan, placement, global route
source [file join [file dirname [info script]] settings.tcl]
source_settings scan repair groute

# Inputs
if {![info exists ::env(ECO_BASE_DB)]} {
  error "ECO_BASE_DB must name the base revision's routed database"
}
set base_db [file normalize $::env(ECO_BASE_DB)]
set eco_netlist $flow_dir/1_synth.v
if {[info exists ::env(ECO_NETLIST)]} {
  set eco_netlist [file normalize $::env(ECO_NETLIST)]
}
set base_chains [file join [file dirname $base_db] scan_chains.txt]
if {[info exists ::env(ECO_BASE_CHAINS)]} {
  set base_chains [file normalize $::env(ECO_BASE_CHAINS)]
}
# Registers whose next state the patch changes, by their netlist names
set eco_registers {u_input/capture_clip_reg u_sequencer/buffer_accept_q_reg}
if {[info exists ::env(ECO_REGISTERS)]} {
  set eco_registers $::env(ECO_REGISTERS)
}
foreach file [list $base_db $eco_netlist $base_chains] {
  if {![file exists $file]} {
    error "no file $file"
  }
}

read_db $base_db
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $flow_threads
set report [open $report_dir/eco_clip.txt w]
proc note {line} {
  global report
  puts $line
  puts $report $line
}
note "base database: $base_db"
note "patched netlist: $eco_netlist"

# Names
# Escaped netlist names keep their slashes and brackets as plain characters
# in the database, behind a backslash.
proc db_name {name} {
  if {[string index $name 0] ne "\\"} {
    return $name
  }
  return [string map {/ \\/ [ \\[ ] \\]} [string range $name 1 end]]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Cell function without drive strength and threshold flavour
proc family {master_name} {
  regsub {x(p?[0-9]+)+f?_ASAP7_75t_[A-Z]+$} $master_name {} name
  return $name
}

proc is_sequential {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $master_name]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB[0-9])} [family $master_name]]
}

# Output pins of a library cell
set output_pins [dict create]
proc output_pins {master_name} {
  global output_pins db
  if {![dict exists $output_pins $master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "the patched netlist uses $master_name, which the database has no LEF for"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend pins [$mterm getName]
      }
    }
    dict set output_pins $master_name $pins
  }
  return [dict get $output_pins $master_name]
}

# Patched netlist
# The synthesised netlist is flat, with one cell a block of lines and one
# pin a line, as Yosys writes it.
array set eco_master {}
array set eco_pins {}
array set eco_driver {}
array set eco_loads {}
set channel [open $eco_netlist]
set inst ""
while {[gets $channel line] >= 0} {
  if {$inst eq ""} {
    if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($} $line -> master name]} {
      set inst [db_name $name]
      set eco_master($inst) $master
      set eco_pins($inst) {}
    }
    continue
  }
  if {[regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
    set net [string trim $net]
    if {[string index $net 0] eq "\\"} {
      set net [db_name [string trimright $net]]
    }
    dict set eco_pins($inst) $pin $net
  } elseif {[regexp {^\s+\);} $line]} {
    set inst ""
  }
}
close $channel
if {[array size eco_master] == 0} {
  error "no cells read from $eco_netlist"
}
foreach inst [array names eco_master] {
  set outputs [output_pins $eco_master($inst)]
  dict for {pin net} $eco_pins($inst) {
    if {$pin in $outputs} {
      set eco_driver($net) [list $inst $pin]
    } else {
      lappend eco_loads($net) [list $inst $pin]
    }
  }
}
note "patched netlist: [array size eco_master] cells"

# Registers of the two netlists
# Every register of the patched netlist must be in the base under its name,
# apart from the changed ones, and no base register may be gone. Clock gates
# take generated names in synthesis, so they are only counted.
proc is_register {master_name} {
  return [expr {[is_sequential $master_name] && ![regexp {^(ICG|fake)} $master_name]}]
}
set new_registers {}
set eco_register_count 0
set eco_gate_count 0
foreach inst [array names eco_master] {
  if {[string match ICG* $eco_master($inst)]} {
    incr eco_gate_count
  }
  if {![is_register $eco_master($inst)]} continue
  incr eco_register_count
  if {[$block findInst $inst] eq "NULL"} {
    lappend new_registers [plain_name $inst]
  }
}
set lost_registers {}
set base_gate_count 0
set base_gate_copies 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # The tree stage's copies of large gates (flow/clock_structure.tcl) and
  # the clones that timing repair made of a gate are the base's own; the
  # patched netlist has each gate once.
  if {[string match ICG* $master] && [regexp {_copy[0-9]+$|^clone_[0-9]+_} [$inst getName]]} {
    incr base_gate_copies
  } elseif {[string match ICG* $master]} {
    incr base_gate_count
  }
  if {![is_register $master]} continue
  if {![info exists eco_master([$inst getName])]} {
    lappend lost_registers [plain_name [$inst getName]]
  }
}
if {$eco_gate_count != $base_gate_count} {
  error "$eco_gate_count clock gates in the patched netlist, $base_gate_count in the base (and $base_gate_copies copies)"
}
note "clock gates: $eco_gate_count in both, and $base_gate_copies copies in the base"
foreach name $new_registers {
  if {$name ni $eco_registers} {
    error "register $name is new in the patched netlist but not among the changed registers"
  }
}
if {$lost_registers ne {}} {
  error "base registers missing from the patched netlist: [lrange $lost_registers 0 9]"
}
foreach name $eco_registers {
  if {![info exists eco_master([db_name \\$name])]} {
    error "changed register $name is not in the patched netlist"
  }
}
note "registers: $eco_register_count in the patched netlist, new: [join $new_registers {, }]"

# Fan-in cones in the patched netlist
# Each cone runs back from the register's D pin to registers and ports.
# Cells are kept in an order in which every driver comes before its loads.
set cone {}
set cone_tag [dict create]
set leaves [dict create]
proc visit {net tag} {
  global eco_driver eco_master eco_pins cone cone_tag leaves
  if {![info exists eco_driver($net)]} {
    if {[regexp {^[0-9]+'} $net]} {
      error "constant $net in a changed cone, which this stage does not tie"
    }
    dict set leaves $net [list port $net]
    return
  }
  lassign $eco_driver($net) inst pin
  if {[is_sequential $eco_master($inst)]} {
    dict set leaves $net [list register $inst $pin]
    return
  }
  if {[dict exists $cone_tag $inst]} return
  dict set cone_tag $inst $tag
  set outputs [output_pins $eco_master($inst)]
  dict for {input input_net} $eco_pins($inst) {
    if {$input ni $outputs} {
      visit $input_net $tag
    }
  }
  lappend cone $inst
}
set register_d {}
foreach name $eco_registers {
  set inst [db_name \\$name]
  regsub {_reg$} [file tail $name] {} tag
  set d_net [dict get $eco_pins($inst) D]
  dict set register_d $inst $d_net
  visit $d_net $tag
}

# Gates of the cones that feed nothing else, the patch's own logic
set exclusive {}
foreach inst [lreverse $cone] {
  set own 1
  foreach pin [output_pins $eco_master($inst)] {
    set net [dict get $eco_pins($inst) $pin]
    if {![info exists eco_loads($net)]} continue
    foreach load $eco_loads($net) {
      lassign $load load_inst load_pin
      if {[dict exists $register_d $load_inst] && $load_pin eq "D"} continue
      if {$load_inst in $exclusive} continue
      set own 0
    }
  }
  if {$own} {
    lappend exclusive $inst
  }
}
note "cones: [llength $cone] gates back to registers and ports, [llength $exclusive] of them feed only the changed registers"

# Base database: nets seen through buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net that a chain of buffers starts from
proc root_net {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A root net and every net that its buffers drive
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Input pins of a gate as one key. Pins of a commutative group may be
# swapped by repair: A1 and A2 of an AO21, or A and B of a NAND2.
proc input_key {family pin_nets} {
  set symmetric [regexp {^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI)[0-9]+$} $family]
  set key {}
  foreach {pin net} $pin_nets {
    if {!$symmetric} {
      set group $pin
    } elseif {![regexp {^([A-Z])[0-9]+$} $pin -> group]} {
      set group _
    }
    lappend key "$group=$net"
  }
  return [lsort $key]
}

# Net of a leaf in the base
proc leaf_net {leaf} {
  global block
  lassign $leaf kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "port $name of a changed cone is not in the base"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "register [plain_name $name] has no net on $pin in the base"
  }
  return [$iterm getNet]
}

# Matching
# Every net of a cone maps to base nets (through buffers) or to a new net.
# A gate whose inputs all map to base nets is taken from the base where a
# gate of the same function already reads those nets. Only the rest is
# copied, which leaves out the shared logic that synthesis renamed. The base
# can hold several such gates, one for each region that synthesis or repair
# fanned the function out to (the inverters of rst_n, for one), and a net of
# the cone then maps to every one of their outputs: a gate that reads any of
# them matches, and a new cell reads the one nearest to it. canonical names
# the first base net of each such set for all of them.
set mapping [dict create]
set canonical [dict create]
proc canonical_name {net} {
  global canonical
  set name [$net getName]
  if {[dict exists $canonical $name]} {
    return [dict get $canonical $name]
  }
  return $name
}
dict for {net leaf} $leaves {
  set base_net [leaf_net $leaf]
  if {$base_net eq "NULL"} {
    dict set mapping $net [list new $net]
  } else {
    dict set mapping $net [list base [list [root_net $base_net]]]
  }
}
set new_gates {}
set reused 0
set equivalents 0
foreach inst $cone {
  set master $eco_master($inst)
  set outputs [output_pins $master]
  if {[llength $outputs] != 1} {
    error "cone cell [plain_name $inst] ($master) has [llength $outputs] outputs"
  }
  set output_net [dict get $eco_pins($inst) [lindex $outputs 0]]
  if {[is_buffer $master]} {
    dict set mapping $output_net [dict get $mapping [dict get $eco_pins($inst) A]]
    continue
  }
  set inputs {}
  set all_base 1
  dict for {pin net} $eco_pins($inst) {
    if {$pin in $outputs} continue
    lassign [dict get $mapping $net] kind targets
    if {$kind ne "base"} {
      set all_base 0
    }
    lappend inputs $pin $targets
  }
  set matches [dict create]
  if {$all_base} {
    set wanted [input_key [family $master] [concat {*}[lmap {pin targets} $inputs {list $pin [canonical_name [lindex $targets 0]]}]]]
    foreach root [lindex $inputs 1] {
      foreach tree_net [tree_nets $root] {
        foreach iterm [$tree_net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set candidate [$iterm getInst]
          if {[dict exists $matches [$candidate getName]]} continue
          set candidate_master [[$candidate getMaster] getName]
          if {[family $candidate_master] ne [family $master]} continue
          set pin_nets {}
          set output NULL
          foreach candidate_iterm [$candidate getITerms] {
            set net [$candidate_iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$candidate_iterm isOutputSignal]} {
              set output $net
            } else {
              lappend pin_nets [[$candidate_iterm getMTerm] getName] [canonical_name [root_net $net]]
            }
          }
          if {$output ne "NULL" && [input_key [family $master] $pin_nets] eq $wanted} {
            dict set matches [$candidate getName] $output
          }
        }
      }
    }
  }
  if {[dict size $matches]} {
    set outputs_found [dict values $matches]
    set first [lindex $outputs_found 0]
    foreach output $outputs_found {
      if {![dict exists $canonical [$output getName]]} {
        dict set canonical [$output getName] [canonical_name $first]
      }
    }
    dict set mapping $output_net [list base $outputs_found]
    incr reused
    incr equivalents [expr {[dict size $matches] - 1}]
  } else {
    dict set mapping $output_net [list new $output_net]
    lappend new_gates $inst
  }
}
note "cone gates found in the base: $reused (with $equivalents more gates of the same function and inputs), to be added: [llength $new_gates]"
foreach inst $new_gates {
  set inputs {}
  dict for {pin net} $eco_pins($inst) {
    if {$pin in [output_pins $eco_master($inst)]} continue
    lassign [dict get $mapping $net] kind targets
    if {$kind eq "base"} {
      set text [plain_name [[lindex $targets 0] getName]]
      if {[llength $targets] > 1} {
        append text " (or [expr {[llength $targets] - 1}] more)"
      }
    } else {
      set text new
    }
    lappend inputs "$pin=$text"
  }
  note "  new [dict get $cone_tag $inst] $eco_master($inst) ([plain_name $inst] in the patched netlist) [join $inputs { }]"
}

# Cell state of the base, for the counts at the end
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [cell_state]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place of a net's driver, or of its port
proc net_source {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    return [center $bterm]
  }
  return {}
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New cells
# Each new cell goes to the mean place of the base cells that it connects
# to and of its new neighbours, found by a few rounds of averaging. Nets of
# more than 16 loads pull on nothing, since a buffer of theirs near the new
# cell is chosen later. The new flop follows only the gate that drives it,
# so that it stays by its unit's clock branch.
set new_cells [concat $new_gates [lmap name $new_registers {db_name \\$name}]]
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_cells {
  dict set anchors $inst {}
  dict set neighbours $inst {}
}
set register_names [lmap name $eco_registers {db_name \\$name}]
foreach inst $new_cells {
  set outputs [output_pins $eco_master($inst)]
  dict for {pin net} $eco_pins($inst) {
    if {$pin eq "CLK"} continue
    if {$pin in $outputs} {
      if {![info exists eco_loads($net)]} continue
      foreach load $eco_loads($net) {
        lassign $load load_inst load_pin
        if {$load_inst in $new_cells} {
          dict lappend neighbours $load_inst $inst
          if {$inst in $new_gates} {
            dict lappend neighbours $inst $load_inst
          }
        } elseif {$load_inst in $register_names && $load_pin eq "D"} {
          dict lappend anchors $inst [center [$block findInst $load_inst]]
        }
      }
      continue
    }
    lassign [dict get $mapping $net] kind targets
    if {$kind eq "base" && [llength $targets] == 1} {
      set target [lindex $targets 0]
      set sinks 0
      foreach tree_net [tree_nets $target] {
        incr sinks [llength [$tree_net getITerms]]
      }
      if {$sinks <= 16 + 1 && [net_source $target] ne {}} {
        dict lappend anchors $inst [net_source $target]
      }
    }
  }
}
set places [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points [dict get $anchors $inst]
    foreach neighbour [lsort -unique [dict get $neighbours $inst]] {
      if {[dict exists $places $neighbour]} {
        lappend points [dict get $places $neighbour]
      }
    }
    if {$points eq {}} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set places $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    error "no place found for the new cell [plain_name $inst]"
  }
}

# Half-perimeter of the box round a net's pins and a place
proc span_with {net place} {
  lassign $place x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach object [concat [lmap iterm [$net getITerms] {$iterm getInst}] [$net getBTerms]] {
    lassign [center $object] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [expr {$x_max - $x_min + $y_max - $y_min}]
}

# The net of a base net's buffer tree, or of its equivalents', that a new
# pin at a place joins: the one whose pins and the place span the smallest
# box, the nearer driver first among equals. The held route routes a
# touched net again whole, with the other nets held, so a net that spans
# less has less wire to lose its layers.
proc nearest_tree_net {roots place} {
  set best NULL
  set best_span 0
  set best_distance 0
  foreach net [concat {*}[lmap root $roots {tree_nets $root}]] {
    set source [net_source $net]
    if {$source eq {}} continue
    set span [span_with $net $place]
    set step [distance $source $place]
    if {$best eq "NULL" || $span < $best_span || ($span == $best_span && $step < $best_distance)} {
      set best $net
      set best_span $span
      set best_distance $step
    }
  }
  return $best
}

# Clock branch of the new flops
# The leaves that clock the unit's registers are those of the registers that
# share the new flop's clock net in the patched netlist.
set clock_leaves [dict create]
foreach name $new_registers {
  set inst [db_name \\$name]
  set clock_net [dict get $eco_pins($inst) CLK]
  set leaves_of_unit {}
  foreach load $eco_loads($clock_net) {
    lassign $load load_inst load_pin
    set base_inst [$block findInst $load_inst]
    if {$base_inst eq "NULL" || ![is_register [[$base_inst getMaster] getName]]} continue
    set leaf [[$base_inst findITerm $load_pin] getNet]
    if {$leaf ne "NULL"} {
      lappend leaves_of_unit $leaf
    }
  }
  set leaves_of_unit [lsort -unique $leaves_of_unit]
  if {$leaves_of_unit eq {}} {
    error "no base register shares the clock $clock_net of $name"
  }
  set best NULL
  foreach leaf $leaves_of_unit {
    set step [distance [net_source $leaf] [dict get $places $inst]]
    if {$best eq "NULL" || $step < $best_distance} {
      set best $leaf
      set best_distance $step
    }
  }
  dict set clock_leaves $inst $best
  note "clock of $name: leaf [plain_name [$best getName]] of [llength $leaves_of_unit] on $clock_net, driver [ord::dbu_to_microns $best_distance] um away"
}

# Scan chains of the base
set chain_lines {}
set chain_last [dict create]
set channel [open $base_chains]
while {[gets $channel line] >= 0} {
  lappend chain_lines $line
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line chain position clock flop inverting
  if {![dict exists $chain_last $chain] || $position > [lindex [dict get $chain_last $chain] 0]} {
    dict set chain_last $chain [list $position $clock $flop]
  }
}
close $channel

# The cell pin that leads from the chain's last flop to its scan output,
# through the output buffers
proc scan_out_pin {chain} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set element $port
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return [list $inst $element $net]
    }
    set element [$inst findITerm A]
    set net [$element getNet]
  }
}

# Chain for each new flop: the core chain whose last flop lies nearest
set chain_of [dict create]
foreach name $new_registers {
  set inst [db_name \\$name]
  set best ""
  for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    lassign [dict get $chain_last $chain] position clock flop
    if {$clock ne "core_clk"} continue
    set last [$block findInst [db_name \\$flop]]
    if {$last eq "NULL"} {
      error "last flop $flop of chain $chain is not in the base"
    }
    lassign [scan_out_pin $chain] driver element root
    if {$driver ne $last} {
      error "scan_out\[$chain\] is driven from [plain_name [$driver getName]], not from the chain's last flop $flop"
    }
    set step [distance [center $last] [dict get $places $inst]]
    if {$best eq "" || $step < $best_distance} {
      set best $chain
      set best_distance $step
    }
  }
  dict set chain_of $inst $best
  dict set scan_position $inst [expr {[lindex [dict get $chain_last $best] 0] + 1}]
  dict set chain_last $best [list [dict get $scan_position $inst] core_clk $name]
  note "scan: $name joins the end of chain $best, [ord::dbu_to_microns $best_distance] um from its last flop"
}

# Edits
# The incremental global route follows every change from here on.
set_routing_layers -signal $route_layer_min-$signal_layer_max -clock M4-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}

# Cells and their output nets
set index [dict create]
set new_nets [dict create]
foreach inst $new_cells {
  set master_name $eco_master($inst)
  if {$inst in $new_gates} {
    set tag [dict get $cone_tag $inst]
    dict incr index $tag
    set name eco_${tag}_[dict get $index $tag]
  } else {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      error "new register [plain_name $inst] is a $master_name, which has no scan twin here"
    }
    set master_name SDFHx${drive}_ASAP7_75t_$flavour
    set name $inst
  }
  set master [$db findMaster $master_name]
  set cell [odb::dbInst_create $block $master $name]
  dict set created $inst $cell
  foreach pin [output_pins $eco_master($inst)] {
    set eco_net [dict get $eco_pins($inst) $pin]
    if {$inst in $new_gates} {
      set net_name eco_${tag}_n[dict get $index $tag]
    } else {
      regsub {_reg$} [file tail [plain_name $inst]] {} tag
      set net_name eco_${tag}_q
    }
    set net [odb::dbNet_create $block $net_name]
    dict set new_nets $eco_net $net
    [$cell findITerm $pin] connect $net
    touch $net
  }
}

# Input pins: new nets, or the base net's buffer nearest the new cell
proc base_net_for {eco_net place} {
  global mapping new_nets
  lassign [dict get $mapping $eco_net] kind targets
  if {$kind eq "new"} {
    return [dict get $new_nets $targets]
  }
  return [nearest_tree_net $targets $place]
}
foreach inst $new_cells {
  set cell [dict get $created $inst]
  set outputs [output_pins $eco_master($inst)]
  dict for {pin eco_net} $eco_pins($inst) {
    if {$pin in $outputs || $pin eq "CLK"} continue
    set net [base_net_for $eco_net [dict get $places $inst]]
    [$cell findITerm $pin] connect $net
    touch $net
  }
}

# Clock, scan enable and chain of the new flops
set old_d_nets {}
foreach name $new_registers {
  set inst [db_name \\$name]
  set cell [dict get $created $inst]
  set leaf [dict get $clock_leaves $inst]
  [$cell findITerm CLK] connect $leaf
  touch $leaf

  # scan enable from the tree of the leaf's nearest flop's
  set best NULL
  foreach iterm [$leaf getITerms] {
    set neighbour [$iterm getInst]
    if {$neighbour eq $cell || ![string match SDFH* [[$neighbour getMaster] getName]]} continue
    set step [distance [center $neighbour] [dict get $places $inst]]
    if {$best eq "NULL" || $step < $best_distance} {
      set best $neighbour
      set best_distance $step
    }
  }
  set scan_enable [nearest_tree_net [list [root_net [[$best findITerm SE] getNet]]] [dict get $places $inst]]
  [$cell findITerm SE] connect $scan_enable
  touch $scan_enable
  note "scan: enable of $name from [plain_name [$scan_enable getName]] ([llength [$scan_enable getITerms]] pins before)"

  # SI from the chain's last flop, and that flop's path to scan_out moved to the new one
  set chain [dict get $chain_of $inst]
  lassign [scan_out_pin $chain] last element root
  set output_net [[$cell findITerm QN] getNet]
  $element disconnect
  $element connect $output_net
  touch $root

  # A last flop on another clock leaf can be clocked well before the new
  # flop, and the shift path between them is a bare wire. It gets one hold
  # buffer beside the new flop: the global-route estimate on r2 left that
  # path at 0.0 ps at FF without it.
  set scan_input $root
  if {[[$last findITerm CLK] getNet] ne $leaf} {
    regsub {_reg$} [file tail [plain_name $inst]] {} tag
    set buffer [odb::dbInst_create $block [$db findMaster $hold_buffer] eco_${tag}_scan_hold]
    set scan_input [odb::dbNet_create $block eco_${tag}_scan]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $scan_input
    touch $scan_input
    lappend new_cells [$buffer getName]
    dict set created [$buffer getName] $buffer
    dict set places [$buffer getName] [dict get $places $inst]
    note "scan: hold buffer [$buffer getName] on the shift path from [plain_name [$last getName]]"
  }
  [$cell findITerm SI] connect $scan_input
}

# D pins of the changed base registers
foreach name $eco_registers {
  set inst [db_name \\$name]
  set base_inst [$block findInst $inst]
  if {$inst in $new_cells} continue
  set d_pin [$base_inst findITerm D]
  set old_net [$d_pin getNet]
  set net [base_net_for [dict get $register_d $inst] [center $base_inst]]
  if {$net eq $old_net} {
    note "$name: D unchanged"
    continue
  }
  $d_pin disconnect
  $d_pin connect $net
  touch $net
  lappend old_d_nets [$old_net getName]
}

# Dead logic
# Gates left without a load, the old next-state logic, go, and so do their
# own drivers once nothing else reads them.
set removed_cells {}
set work $old_d_nets
while {[llength $work]} {
  set work [lassign $work net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} {
    touch $net
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_sequential $master_name] || [[$inst getMaster] isBlock] || [llength [output_pins $master_name]] != 1} {
      touch $net
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL" || [$iterm isOutputSignal] || [$input_net getSigType] in {POWER GROUND}} continue
      lappend work [$input_net getName]
    }
    lappend removed_cells "[plain_name [$inst getName]] ($master_name)"
    odb::dbInst_destroy $inst
  }
  dict unset touched $net_name
  odb::dbNet_destroy $net
}
note "dead cells removed: [llength $removed_cells] [join $removed_cells {, }]"

# Placement
# The new cells start at their places and are legalised with every other
# cell locked. Fill is taken out only around those places, and put back
# after where no new cell covers it.
set core [$block getCoreArea]
set window [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
foreach inst $new_cells {
  set cell [dict get $created $inst]
  lassign [dict get $places $inst] x y
  set master [$cell getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  lassign [center $inst] x y
  foreach new_inst $new_cells {
    lassign [dict get $places $new_inst] new_x new_y
    if {abs($x - $new_x) <= $window && abs($y - $new_y) <= $window} {
      lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
set locked {}
set created_cells [dict values $created]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $created_cells} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill back where it still fits
set boxes [lmap cell $created_cells {$cell getBBox}]
set fill_back 0
foreach item $fill {
  lassign $item name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $boxes {
    if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
      set free 0
      break
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_back
}
check_placement -verbose
note "fill: [llength $fill] cells taken out around the new cells, $fill_back put back"
foreach inst $new_cells {
  set cell [dict get $created $inst]
  lassign [$cell getLocation] x y
  note [format "  %-34s %-24s at %8.3f %8.3f um, %5.1f um from its place" [plain_name [$cell getName]] \
    [[$cell getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [distance [center $cell] [dict get $places $inst]]]]
}

# Counts against the base
set after [cell_state]
set added 0
set resized 0
set moved 0
set removed 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    incr resized
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    incr moved
    note "  moved: [plain_name $name]"
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
note "cells added: $added, removed: $removed, resized: $resized, moved: $moved"
if {$moved > 200} {
  error "$moved cells moved, more than the 200 that the change allows"
}

# Wires of the touched nets go, and the global route takes them.
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "nets to route: $rerouted"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $report "  [plain_name $name] [llength [$net getITerms]] pins"
}
global_route -end_incremental -congestion_report_file $report_dir/eco_clip_congestion.rpt
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
    error "net [plain_name $name] has no global route"
  }
}

# Chain order with the new flops at their chains' ends
set channel [open $flow_dir/scan_chains.txt w]
set pending [dict create]
dict for {inst chain} $chain_of {
  dict lappend pending $chain $inst
}
set previous ""
foreach line [concat $chain_lines {{}}] {
  set chain ""
  if {$line ne "" && ![string match #* $line]} {
    set chain [lindex $line 0]
  }
  if {$previous ne "" && $chain ne $previous && [dict exists $pending $previous]} {
    foreach inst [dict get $pending $previous] {
      puts $channel "$previous [dict get $scan_position $inst] core_clk [plain_name $inst] 1"
    }
    dict unset pending $previous
  }
  if {$line ne ""} {
    puts $channel $line
  }
  if {$chain ne ""} {
    set previous $chain
  }
}
close $channel
if {[dict size $pending]} {
  error "chains [dict keys $pending] not found in $base_chains"
}

global_connect
write_db $flow_dir/8_eco_placed.odb

# Estimated timing of the changed paths
# Global-route parasitics on every net, since the touched ones have no wires
# yet. Sign-off timing comes from the routed and extracted database.
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $slvt_lef
}
read_corners
# The base's RVT cells, from its threshold-voltage recovery
source [file join [file dirname [info script]] eco_session.tcl]
read_database_flavours
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
set paths $report_dir/eco_clip_estimate.txt
set targets {}
foreach name $eco_registers {
  lappend targets [get_pins $name/D]
}
set new_flops [get_cells -quiet $new_registers]
report_checks -path_delay max -corner SS -to $targets -group_path_count 4 -endpoint_path_count 2 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -corner FF -to $targets -group_path_count 4 -endpoint_path_count 2 \
  -fields {fanout cap slew} -digits 1 >> $paths
if {[llength $new_flops]} {
  report_checks -path_delay max -corner SS -from $new_flops -group_path_count 4 -endpoint_path_count 2 \
    -fields {fanout cap slew} -digits 1 >> $paths
}
foreach name $eco_registers {
  note [format "global-route estimate, worse of SS and FF, %-34s setup %7.1f ps  hold %7.1f ps" $name/D \
    [get_property [get_pins $name/D] slack_max] [get_property [get_pins $name/D] slack_min]]
}
# The new loads can slow the base paths through the nets that they join.
report_check_types -max_slew -max_capacitance -violators >> $paths
note [format "global-route estimate, whole block: setup %.1f ps, %d pins over their slew limit, %d over their capacitance limit" \
  [worst_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# The scan inputs of the new flops, with scan_en left free as the repair
# sessions leave it
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
foreach name $new_registers {
  report_checks -path_delay min -corner FF -to [get_pins $name/SI] -digits 1 >> $paths
  report_checks -path_delay min -corner SS -to [get_pins $name/SI] -digits 1 >> $paths
  note [format "global-route estimate, worse of SS and FF, %-34s hold %7.1f ps" $name/SI \
    [get_property [get_pins $name/SI] slack_min]]
}
close $report
