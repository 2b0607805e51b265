# Abstract, netlists and pin order of the routed block
source [file join [file dirname [info script]] settings.tcl]

set views $flow_dir/views
file mkdir $views
set database $flow_dir/9_final.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
read_db $database
set block [ord::get_db_block]

# Abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The abstract obstructs the whole bounding box on every layer, notch
# included, and the front end must go in the notch. Each full-box obstruction
# is cut back to the L, as rectangles in horizontal slabs.
set outline {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  lappend outline [list [$point getX] [$point getY]]
}
set levels [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
set slabs {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $first x1 y1
    lassign $second x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend slabs "     RECT  [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom]\
 [ord::dbu_to_microns $right] [ord::dbu_to_microns $top] ;"
  }
}
set die [$block getDieArea]
set full_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set channel [open $views/$design.lef]
set lines [split [string trimright [read $channel]] "\n"]
close $channel
set replaced 0
set abstract {}
foreach line $lines {
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> left bottom right top]
      && [lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}] eq $full_box} {
    lappend abstract {*}$slabs
    incr replaced
  } else {
    lappend abstract $line
  }
}
set channel [open $views/$design.lef w]
puts $channel [join $abstract "\n"]
close $channel
if {$replaced == 0 || [llength $slabs] < 2} {
  error "abstract: no full-box obstruction was cut back to the L"
}

# Netlists
# Taps, fillers and decaps have no signal pin. The plain netlist leaves them
# out for timing, and the one with supplies keeps them for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_power.v

# Outline edges
# Each edge of the L is named by the side it faces. The two edges of the
# notch are not on the bounding box, so they are named apart.
set points {}
foreach vertex $outline {
  if {$vertex ne [lindex $points end] && $vertex ne [lindex $points 0]} {
    lappend points $vertex
  }
}
set twice_area 0
foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
  set twice_area [expr {$twice_area + [lindex $first 0] * [lindex $second 1] - [lindex $second 0] * [lindex $first 1]}]
}
set edges {}
foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $first x1 y1
  lassign $second x2 y2
  set dx [expr {$twice_area > 0 ? $x2 - $x1 : $x1 - $x2}]
  set dy [expr {$twice_area > 0 ? $y2 - $y1 : $y1 - $y2}]
  if {$dy == 0} {
    set side [expr {$dx > 0 ? "south" : "north"}]
    set outer [expr {$y1 == [$die yMin] || $y1 == [$die yMax]}]
  } else {
    set side [expr {$dy > 0 ? "east" : "west"}]
    set outer [expr {$x1 == [$die xMin] || $x1 == [$die xMax]}]
  }
  lappend edges [list [expr {$outer ? $side : "notch_$side"}] $x1 $y1 $x2 $y2]
}

proc nearest_edge {x y} {
  global edges
  set best ""
  set best_distance ""
  foreach edge $edges {
    lassign $edge name x1 y1 x2 y2
    set px [expr {max(min($x, max($x1, $x2)), min($x1, $x2))}]
    set py [expr {max(min($y, max($y1, $y2)), min($y1, $y2))}]
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Pin order
# Pins are listed edge by edge, west to east along horizontal edges and
# south to north along vertical ones.
set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    error "port [$bterm getName] has no pin"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [nearest_edge $x $y]
      set along [expr {[string match *south $edge] || [string match *north $edge] ? $x : $y}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}
set channel [open $views/${design}_pins.csv w]
puts $channel "port,direction,edge,layer,x_um,y_um"
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row edge along port direction layer x y
  puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" $port $direction $edge $layer $x $y]
}
close $channel
puts "pin order: [llength $rows] pins in $views/${design}_pins.csv"
