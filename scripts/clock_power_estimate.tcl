# Clock network power of a database at any stage from the tree on, estimated
# at TT on placement parasitics with the activity of a sign-off run's
# workload, for judging a clock tree before it is routed
#
# The workload's activity (the run's activity/activity.tcl) names the pins of
# the netlist that the run judged. Flops, gates and all other cells keep
# their names from the tree stage on, and each of them takes its pins'
# activity from there; a gate copy that the run does not name takes its
# original's. The tree builder's buffers and the leaf and trim buffers are
# renamed by every tree, so each takes the activity of the gate or port at
# the root of its branch. The sum is split into the cells above the gates
# (toggling every cycle), the gates, and the cells below them; the flops are
# given apart, since their clock pins' power falls in the registers' class.
#
# On the r11-route base this estimate gave 4.431 mW on the finished
# database and 4.441 mW on its tree stage, where sign-off's power group gave
# 4.407 mW for the clock network (run r12-clock-power).
#
# Environment: CHECK_DB (the database), ACTIVITY (a sign-off run's
# activity/activity.tcl), MACRO_LIBS (the run's power/macro*.lib views).
foreach name {CHECK_DB ACTIVITY MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock power estimate: $name is not set"
  }
}
foreach file [concat [list $::env(CHECK_DB) $::env(ACTIVITY)] $::env(MACRO_LIBS)] {
  if {![file exists $file]} {
    error "clock power estimate: no file $file"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_cmd_units -time ns -capacitance pF -resistance kOhm
create_clock -name core_clk -period 1.01725 [get_ports core_clk]
create_clock -name fabric_clk -period 2.5 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The workload's activity: one line a pin, 'set "::so::activity(PIN)" {DENSITY DUTY}',
# with the hierarchy's separators written as dots and brackets escaped
namespace eval ::so {}
set entries 0
set channel [open $::env(ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}$} $line -> pin density duty]} {
    set ::so::activity([string map {\\ {}} $pin]) [list $density $duty]
    incr entries
  }
}
close $channel
if {$entries == 0} {
  error "clock power estimate: no activity read from $::env(ACTIVITY)"
}

proc activity_of {name} {
  set name [string map {/ .} $name]
  if {[info exists ::so::activity($name)]} {
    return $::so::activity($name)
  }
  regsub {_copy[0-9]+(\.)} $name {\1} original
  if {[info exists ::so::activity($original)]} {
    return $::so::activity($original)
  }
  return ""
}

proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set block [ord::get_db_block]
set tree_names {^(clkbuf|delaybuf|clock_trim|clock_leaf|core_clk_leaf)}
set annotated 0
set unannotated 0
set clock_pins_missing {}
foreach inst [$block getInsts] {
  if {[regexp $tree_names [$inst getName]]} continue
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin "[plain $inst]/[[$iterm getMTerm] getName]"
    set activity [activity_of $pin]
    if {$activity eq ""} {
      incr unannotated
      if {[$master isSequential] && ![$master isBlock]} {
        lappend clock_pins_missing $pin
      }
      continue
    }
    sta::set_power_pin_activity [get_pins $pin] {*}$activity
    incr annotated
  }
}
# A flop or gate pin without the workload's activity would be timed on
# OpenSTA's defaults: the estimate then means nothing.
if {[llength $clock_pins_missing]} {
  error "clock power estimate: [llength $clock_pins_missing] register or gate pins have no activity, such as [lrange $clock_pins_missing 0 4]"
}
puts "activity: $entries entries, $annotated pins annotated, $unannotated other pins left to propagation"

# The tree's buffers, from the ports down
set port_activity [activity_of core_clk]
if {$port_activity eq ""} {
  error "clock power estimate: no activity for the core_clk port"
}
set classes [dict create]
proc walk {net activity class} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match ICG* [$master getName]]} {
      dict set ::classes [plain $inst] gates
      set gated [activity_of "[plain $inst]/GCLK"]
      if {$gated eq ""} {
        error "clock power estimate: no activity for the output of gate [plain $inst]"
      }
      walk [[$inst findITerm GCLK] getNet] $gated below
      continue
    }
    if {[$master isSequential]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    dict set ::classes [plain $inst] $class
    foreach pin {A Y} {
      sta::set_power_pin_activity [get_pins "[plain $inst]/$pin"] {*}$activity
    }
    walk [$output getNet] $activity $class
  }
}
walk [[$block findBTerm core_clk] getNet] $port_activity above

set sums [dict create]
foreach class {above gates below flops} {
  dict set sums $class [list 0 0.0 0.0 0.0]
}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $classes $name]} {
    set class [dict get $classes $name]
  } elseif {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
    set class flops
  } else {
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  lassign [dict get $sums $class] count sum_internal sum_switching sum_leakage
  dict set sums $class [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
}
puts [format "%-8s %7s %10s %10s %10s %10s" class cells internal switching leakage total]
set network 0.0
dict for {class sum} $sums {
  lassign $sum count internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  puts [format "%-8s %7d %10.3f %10.3f %10.3f %10.3f" $class $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  if {$class ne "flops"} {
    set network [expr {$network + $total}]
  }
}
puts [format "clock network estimate: %.3f mW" [expr {$network * 1e3}]]
