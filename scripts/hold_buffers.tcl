# Hold buffers of a database by the class of endpoint that they serve
foreach name {CHECK_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold buffers: $name is not set"
  }
}
if {![file exists $::env(CHECK_DB)]} {
  error "no file $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Repair names every hold buffer it inserts hold<N>.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Endpoint classes that a net reaches, through hold buffers and logic
# cells, memoised by net
proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "macro inputs"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock-gate enables"
  }
  if {$pin eq "SI"} {
    return "scan inputs"
  }
  if {$pin eq "SE"} {
    return "scan enables"
  }
  return "flop data pins"
}

proc net_classes {net} {
  set name [$net getName]
  if {[dict exists $::classes_of $name]} {
    return [dict get $::classes_of $name]
  }
  # A net met again on its own cone (none is expected) counts for nothing.
  dict set ::classes_of $name {}
  set classes {}
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend classes "output ports"
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      lappend classes [pin_class $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend classes {*}[net_classes [$output getNet]]
      }
    }
  }
  set classes [lsort -unique $classes]
  dict set ::classes_of $name $classes
  return $classes
}

# Each buffer counts once, under the classes of every endpoint that its
# output reaches through further hold buffers and logic
set ::classes_of [dict create]
set total 0
set counts [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set classes [net_classes [[$inst findITerm Y] getNet]]
  if {$classes eq {}} {
    set classes {"no load"}
  }
  dict incr counts [join $classes " and "]
}
# Each class alone: the buffers that reach it, whatever else they reach
set reach [dict create]
dict for {classes count} $counts {
  foreach class [split [string map {" and " "|"} $classes] |] {
    dict incr reach $class $count
  }
}
puts "hold buffers in $::env(CHECK_DB): $total"
puts "by the endpoint classes that each reaches:"
dict for {classes count} $counts {
  puts [format "  %-60s %6d" $classes $count]
}
puts "buffers that reach each class:"
dict for {class count} $reach {
  puts [format "  %-60s %6d" $class $count]
}
