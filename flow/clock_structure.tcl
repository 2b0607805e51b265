# Clock structure around the tree builder: gate copies and leaf buffers
# before it, skew trimming after it

# Clock pins in groups of at most $limit, split in halves across the
# longer side of their spread
proc clock_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clock_groups [lrange $sorted $half end] $limit]]
}

proc clock_pin_item {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

proc group_centre {group} {
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $group])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $group])}]]
}

proc move_to_net {group net} {
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Gate copies
# A gate with more than $limit flops gets a copy on the same enable for
# each further group, placed at the group's centre. Gates of macros stay.
proc copy_large_gates {limit} {
  set block [ord::get_db_block]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set items {}
    set macros 0
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macros
      }
      lappend items [clock_pin_item $iterm]
    }
    if {$macros || [llength $items] <= $limit} continue
    set index 0
    foreach group [clock_groups $items $limit] {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
        foreach pin {CLK ENA SE} {
          set net [[$inst findITerm $pin] getNet]
          if {$net ne "NULL"} {
            [$gate findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        [$gate findITerm GCLK] connect $net
        move_to_net $group $net
        incr copies
      }
      $gate setLocation {*}[group_centre $group]
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  return $copies
}

# Leaf buffers of the ungated registers
# The builder would otherwise give the few registers on the clock net a
# sparse tree of their own across the block, balanced against the gates'
# tree by a chain of delay buffers at its root.
proc buffer_ungated_registers {clock limit cell} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set items {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend items [clock_pin_item $iterm]
  }
  set master [[ord::get_db] findMaster $cell]
  set index 0
  foreach group [clock_groups $items $limit] {
    set buffer [odb::dbInst_create $block $master "${clock}_leaf$index"]
    set net [odb::dbNet_create $block "${clock}_leaf${index}_net"]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    move_to_net $group $net
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Clock buffer sizing
# The builder's buffers below a net, each with its depth in buffers and gates
proc builder_buffers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      lappend found [list $inst $depth]
    }
    set found [concat $found [builder_buffers [$output getNet] [expr {$depth + 1}]]]
  }
  return $found
}

# The builder drives every level with its largest buffers, so that a leaf
# buffer of ten flops is a BUFx16f. Working from the leaves up, each of its
# buffers takes the smallest cell of $steps (pairs of the largest load in fF
# at SS and the cell) that serves its load, and never a larger one than the
# builder gave. The steps keep each stage within a few ps of the larger
# cell's delay at that load, so the tree keeps its balance, and the upper
# levels see smaller inputs.
proc size_clock_buffers {clock steps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  estimate_parasitics -placement
  set buffers [builder_buffers [[$block findBTerm $clock] getNet] 0]
  set area [dict create]
  foreach master [lsort -unique [lmap step [dict values $steps] {set step}]] {
    dict set area $master [[$db findMaster $master] getWidth]
  }
  # A swap drops the estimates of the nets on the cell's pins, so each
  # level's loads are read from fresh estimates before any of its swaps.
  set levels [dict create]
  foreach item $buffers {
    dict lappend levels [lindex $item 1] [lindex $item 0]
  }
  set swapped 0
  foreach depth [lsort -integer -decreasing [dict keys $levels]] {
    estimate_parasitics -placement
    set swaps {}
    foreach inst [dict get $levels $depth] {
      set width [[$inst getMaster] getWidth]
      set load [expr {[[get_nets [[[clock_output $inst] getNet] getName]] capacitance [sta::cmd_scene] max] * 1e15}]
      foreach {most cell} $steps {
        if {$load <= $most} {
          if {[dict get $area $cell] < $width} {
            lappend swaps $inst $cell
          }
          break
        }
      }
    }
    foreach {inst cell} $swaps {
      $inst swapMaster [$db findMaster $cell]
      incr swapped
    }
  }
  estimate_parasitics -placement
  return $swapped
}

# Skew trimming
# The builder balances its branches on its own delay model, which leaves
# some of them late. Working on the SS arrivals without derates, as the
# clock tree check reads them, the delay buffers above the latest sinks are
# taken out, and then the branches that arrive more than a window before
# the latest sink get delay cells ahead of them.
proc clock_output {inst} {
  foreach pin {Y GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Earliest and latest sink below each net of the tree, in ::clock_subtree
proc survey_net {net} {
  set low inf
  set high -inf
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      set arrival [clock_arrival $iterm]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      continue
    }
    set output [clock_output [$iterm getInst]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set child [$output getNet]
    lassign [survey_net $child] child_low child_high
    lappend children $child
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
  }
  set ::clock_subtree([$net getName]) [list $low $high $children]
  return [list $low $high]
}

# Placement estimates unless the session has read extracted parasitics
proc survey_tree {root {estimate 1}} {
  array unset ::clock_subtree
  if {$estimate} {
    estimate_parasitics -placement
  }
  return [survey_net $root]
}

proc subtree_nets {name} {
  set names [list $name]
  foreach child [lindex $::clock_subtree($name) 2] {
    set names [concat $names [subtree_nets [$child getName]]]
  }
  return $names
}

proc take_out_buffer {inst} {
  set input [[clock_input $inst] getNet]
  set output [[clock_output $inst] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc delay_ahead_of {iterm cell} {
  set block [ord::get_db_block]
  set index [incr ::clock_trim_cells]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clock_trim$index"]
  set net [odb::dbNet_create $block "clock_trim${index}_net"]
  set source [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# Delay cells down the tree: a branch gets as many cells as bring its
# earliest sink up to the window (to the nearest, or with rounding ceil at
# least up to it) without taking its latest more than over ps past the
# latest sink of the block.
proc pad_branch {net shift window_low window_high cell step {rounding round} {over 5.0}} {
  lassign $::clock_subtree([$net getName]) low high children
  set low [expr {$low + $shift}]
  set high [expr {$high + $shift}]
  set count [expr {int([tcl::mathfunc::$rounding [expr {($window_low - $low) / $step}]])}]
  while {$count > 0 && $high + $count * $step > $window_high + $over} {
    incr count -1
  }
  set driver [$net getFirstOutput]
  if {$count > 0 && $driver ne "NULL"} {
    for {set i 0} {$i < $count} {incr i} {
      delay_ahead_of [clock_input [$driver getInst]] $cell
    }
    set shift [expr {$shift + $count * $step}]
  }
  foreach child $children {
    pad_branch $child $shift $window_low $window_high $cell $step $rounding $over
  }
}

proc trim_clock_skew {clock window cell step} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set ::clock_trim_cells 0
  lassign [survey_tree $root] low high
  puts [format "skew trim of %s: sinks %.1f to %.1f ps" $clock $low $high]

  # Delay buffers above the latest sinks, smallest branch first and none
  # inside another one taken in the same round
  set delay_buffers {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_*_$clock [$inst getName]]} {
      lappend delay_buffers $inst
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    set candidates {}
    foreach inst $delay_buffers {
      set name [[[clock_output $inst] getNet] getName]
      if {![info exists ::clock_subtree($name)]} continue
      lassign $::clock_subtree($name) branch_low branch_high
      if {$branch_high < $high - 10.0} continue
      set delay [expr {[clock_arrival [clock_output $inst]] - [clock_arrival [clock_input $inst]]}]
      if {$branch_low - $delay < $high - 2 * $window} continue
      lappend candidates [list $inst [expr {$branch_high - $branch_low}] $name]
    }
    set taken {}
    set chosen {}
    foreach candidate [lsort -real -index 1 $candidates] {
      lassign $candidate inst spread name
      set below [subtree_nets $name]
      set clash 0
      foreach net $below {
        if {[dict exists $taken $net]} {
          set clash 1
          break
        }
      }
      if {$clash} continue
      foreach net [concat $below [list [[[clock_input $inst] getNet] getName]]] {
        dict set taken $net 1
      }
      lappend chosen $inst
    }
    if {$chosen eq {}} break
    foreach inst $chosen {
      set delay_buffers [lsearch -all -inline -not -exact $delay_buffers $inst]
      take_out_buffer $inst
    }
    lassign [survey_tree $root] low high
    puts [format "skew trim of %s: %d delay buffers out, sinks %.1f to %.1f ps" $clock [llength $chosen] $low $high]
  }

  # Delay cells ahead of the early branches, in up to three passes
  for {set pass 0} {$pass < 3} {incr pass} {
    set before $::clock_trim_cells
    foreach child [lindex $::clock_subtree([$root getName]) 2] {
      pad_branch $child 0.0 [expr {$high - $window}] $high $cell $step
    }
    # The new cells sit on their loads until legalised, which moves them
    # and their wires by a few microns.
    detailed_placement
    lassign [survey_tree $root] low high
    puts [format "skew trim of %s: %d delay cells in, sinks %.1f to %.1f ps" $clock \
      [expr {$::clock_trim_cells - $before}] $low $high]
    if {$::clock_trim_cells == $before} break
  }
}

# Skew trimming on the routed block
# The route ECO's first session times the extracted block at SS without
# derates, whose arrivals differ from the tree stage's estimates. Each
# branch whose earliest sink arrives more than the window before the
# latest gets the fewest delay cells that bring it into the window, so long
# as its latest sink stays at or before the block's latest; where a branch
# is too wide for that, its children are padded instead. The cells stand on
# their loads. The route ECO legalises them with its other new cells, and
# routes their nets with the rest. Returns the sinks' range before and
# after (the new nets timed without wires) and the count of cells added.
proc trim_routed_skew {clock window cell step} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set ::clock_trim_cells 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_trim([0-9]+)$} [$inst getName] -> index]} {
      set ::clock_trim_cells [expr {max($::clock_trim_cells, $index)}]
    }
  }
  set first $::clock_trim_cells
  # The cells added are those numbered above this
  set ::clock_trim_first $first
  lassign [survey_tree $root 0] low high
  foreach child [lindex $::clock_subtree([$root getName]) 2] {
    pad_branch $child 0.0 [expr {$high - $window}] $high $cell $step ceil 0.0
  }
  lassign [survey_tree $root 0] trimmed_low trimmed_high
  return [list $low $high $trimmed_low $trimmed_high [expr {$::clock_trim_cells - $first}]]
}
