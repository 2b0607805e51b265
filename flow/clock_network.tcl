# The clock network of a database: every net and cell from the clock ports
# down to the register and macro clock pins, clock gates included. Sourced by
# the threshold-voltage recovery, the pictures and the power report.

# Returns a dict with the keys cells and nets, each a dict of the names found.
proc clock_network {{ports {core_clk fabric_clk}}} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  set found_nets {}
  set found_cells {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $found_nets [$net getName]]} continue
    dict set found_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
      dict set found_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict create cells $found_cells nets $found_nets]
}
