# Chakwal-DEA flow settings, read by every stage

set design chakwal_dea
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Build area, overridable for a second run beside the main one
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_DIR)]
} else {
  set flow_dir $root/build/flow
}
set report_dir $flow_dir/reports
file mkdir $flow_dir $report_dir

# Sources
if {[info exists ::env(RTL)] && $::env(RTL) ne ""} {
  set rtl_files $::env(RTL)
} else {
  set rtl_files [lsort [glob $root/rtl/*.sv]]
}
set sdc_func $root/constraints/func.sdc
set sdc_shift $root/constraints/shift.sdc

# Core clock, in ps, for the mapping target
set core_period 1017.25

# Libraries: LVT is the base flavour and the only one mapped so far
set vt_flavours {LVT}
proc liberty_files {corner {flavours ""}} {
  global lib_dir vt_flavours
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set files {}
  foreach vt $flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set seq_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# The SDC's port driver is an RVT buffer, so its view is read for timing only.
set driver_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Timing repair from the clock tree on may swap to SLVT, up to the
# specification's share of 28 % of cells.
set repair_flavours {LVT SLVT}
set slvt_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Both corners at once, for repair. The macros have one typical view, read
# into each corner.
proc read_corners {} {
  global lib_dir repair_flavours macro_liberty
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [liberty_files $corner $repair_flavours] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    foreach lib $macro_liberty {
      read_liberty -corner $corner $lib
    }
  }
}

set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set macro_liberty {}
set macro_lef {}
foreach master $macro_masters {
  lappend macro_liberty $lib_dir/$master.lib
  lappend macro_lef $platform/lef/$master.lef
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Synthesis
# The platform's own bans (small-drive cells) plus every flop that has no scan
# twin, so that registers map to DFFHQN and swap to SDFH later. Reset
# synchronisers keep DFFASRHQNx1 and stay out of the chains.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilisation 0.53
# Cells grow from the synthesis netlist by scan swap, clock tree, hold
# buffers and repair. Measured on run r2-freeze-route: 17,471 um2 after
# synthesis, 18,793 placed and 20,289 routed.
set cell_growth 1.161
set placed_growth 1.076
# Rows lost to the macros and their halos, measured on the same run as the
# L-shaped core area less the row area (55,684 - 39,865 um2). The macros sit
# flush with the core's edges, so most halos lie partly outside the rows.
set macro_row_loss 15819
# The core sits one macro grid step inside the die, so the edge rails and
# their vias stay whole.
set core_margin 2.160
set notch_width_fraction 0.40
set notch_height_fraction 0.45
set macro_halo 2.0
set min_channel 12.0
set capture_strip 5.0
# Macro origins on a grid common to sites, rows and the M4/M5 tracks
set macro_grid_x 0.432
set macro_grid_y 2.160
set macro_orientations {R0 MY}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chain_count 16
set scan_core_chains 14
set scan_fabric_chains 2
set scan_exclude_pattern {*u_sync*}

# Pins
set pin_length 0.192
set pin_pitch_tracks 4

# Power grid, in um
set supply_power VDD
set supply_ground VSS
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 straps stay under the deck's 0.64 um width limit, at an odd multiple
# of 32 nm as its width rule asks.
set m7_strap {width 0.544 spacing 0.576 pitch 10.8 offset 2.0}
set mesh_strap {width 1.6 spacing 1.6 pitch 20.0 offset 5.0}
set macro_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.3}
# Via pitches that the deck accepts on the upper cuts
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
# The platform leaves M8 and M9 without resistance. These follow the extraction rules.
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# Routing layers
set signal_layer_max M7
set route_layer_min M2

# Placement
set place_density 0.60
set tie_separation 0.5

# A later stage's session: database, both corners, constraints of one mode
# and the wire models. The scan inputs are left free in both modes. In the
# functional mode that lets the repairs see the scan paths. In shift mode it
# is needed because a clock gate whose SE is held at 1 passes no rising edge
# in OpenSTA, which would leave every gated register untimed.
proc open_stage {database {tree_built 1} {mode func}} {
  global sdc_func sdc_shift platform clock_wire_layer route_layer_min signal_layer_max dont_use slvt_lef
  read_db $database
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $slvt_lef
  }
  read_corners
  set ::clock_tree_built $tree_built
  read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $route_layer_min-$signal_layer_max -clock M4-$signal_layer_max
  set_dont_use [get_lib_cells [concat $dont_use *_ASAP7_75t_R]]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

# Worst slack at each corner and the worst paths. The functional mode is
# reported with scan held off, as sign-off times it, and shift mode with the
# scan inputs free, as open_stage leaves them.
proc report_corners {stage {mode func}} {
  global report_dir
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  set timing [open $report_dir/${stage}_timing.txt w]
  foreach corner {SS FF} {
    puts $timing [format "%-4s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $corner $mode [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $timing
  report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    -fields {fanout cap slew} > $report_dir/${stage}_paths.txt
  report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    >> $report_dir/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}

# Clock tree
# Clock wires go on M5, whose resistance is a third of the platform's estimate.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Delay buffers taken off the root of core_clk's ungated register tree,
# which holds the coefficient stream's port registers. Four of about 20 ps
# bring them from 65 ps after the mean arrival of all registers to about
# 10 ps before it, at placement. Routing moved them 20 ps later on the first
# routed run.
set clock_root_delay_removed 4
set hold_buffer BUFx2_ASAP7_75t_L
set setup_margin 0
# Hold margins by stage, in ps. Measured from global-route estimates to
# extraction at FF on r2-freeze-route, 10 ps would have left no flop or port
# endpoint short, and the macro inputs needed 25 ps (physical document,
# section Repair margins).
set hold_margins {cts 10 groute 10 route 10}
# Macro inputs get 15 ps more at global route, as a hold uncertainty on the
# macros' clock pins that only the repair session sees. A pin's uncertainty
# replaces the clock's 8 ps, so it is set to 23.
set macro_hold_uncertainty 23
# Slew and capacitance margins of repair_design, in percent of the limits.
# Detailed routing raised slews up to 1.2 times and loads 1.29 times the
# global-route estimate on r2-freeze-route.
set slew_margin 20
set cap_margin 25

# Routing
# Detailed routing peaked at 43.6 GB with 8 threads on r2-freeze-route and
# at 44.3 GB with 6 on r3-closure, so the thread count sets only its time.
# It runs alone on the machine, at 8 threads.
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
  set route_threads $::env(ROUTE_THREADS)
}
set antenna_iterations 3
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.3 M6 0.2 M7 0.2}
# Filler of each flavour, since the filler placer matches the neighbours' implant
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
