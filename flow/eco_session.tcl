# Sessions of the routed-database stages (route ECO, threshold-voltage
# recovery), sourced by their scripts after flow/settings.tcl

# Cells and Liberty views, at both corners, of the flavours beyond
# repair_flavours that the database's cells use, and of those in extra, for
# a session that read_corners has set up. The threshold-voltage recovery
# gives cells their RVT twins, so every session after it needs these.
proc read_database_flavours {{extra {}}} {
  global platform repair_flavours
  set lefs [dict create RVT $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
  set flavours $extra
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
      lappend flavours RVT
      break
    }
  }
  set flavours [lsort -unique $flavours]
  foreach flavour $flavours {
    if {$flavour in $repair_flavours} continue
    if {![dict exists $lefs $flavour]} {
      error "no cells of flavour $flavour for this session"
    }
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
      read_lef [dict get $lefs $flavour]
    }
    # The RVT buffers and inverters are read already, for the SDC's driver.
    foreach corner {SS FF} {
      foreach lib [liberty_files $corner $flavour] {
        if {![string match *INVBUF_RVT* $lib]} {
          read_liberty -corner $corner $lib
        }
      }
    }
  }
}

# The mode's SDC, with or without its case analysis (open_eco_session says
# why), once the parasitics are in
proc read_eco_constraints {sdc case_analysis} {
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
}

# A session with both corners on extracted parasitics and one mode's
# constraints. The SDC puts the port budgets on the register nearest the
# mean clock arrival, so the parasitics are read ahead of it, as sign-off
# reads them. The shift SDC is read without its case analysis: an ICG whose
# SE is held at 1 passes no rising edge in OpenSTA, and the gated registers
# would drop out of both the mean and the hold checks. Read so, the scan
# inputs' hold slack on r2 came within 0.2 ps of sign-off's.
#
# extract 0 reads a SPEF that an earlier session of the same stage wrote from
# the same database. extra_flavours names flavours beyond repair_flavours
# whose cells and Liberty views the session needs (the threshold-voltage
# recovery's RVT).
proc open_eco_session {database sdc spef {case_analysis 1} {extract 1} {extra_flavours {}}} {
  global platform clock_wire_layer route_layer_min signal_layer_max dont_use slvt_lef flow_scripts lib_dir
  # One set of RC rules serves both corners. The extraction runs in a
  # session of its own, so that this session's database keeps the router's
  # wires as they are (flow/extract.tcl says why).
  if {$extract} {
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec openroad -no_init -threads 4 -exit $flow_scripts/extract.tcl \
                  >@ stdout 2>@ stderr} message]} {
      error "extraction failed: $message"
    }
  } elseif {![file exists $spef]} {
    error "no SPEF $spef to reuse"
  }
  read_db $database
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $slvt_lef
  }
  read_corners
  read_database_flavours $extra_flavours
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }

  read_eco_constraints $sdc $case_analysis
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
