# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilisation 0.53
# Cells grow from the synthesis netlist by scan swap, clock tree, hold
# buffers and repair. Measured on release 1.1's run r12-clock-power, with the
# cells that the utilisation counts (taps included): 17,726.5 um2 after
# synthesis, 18,819.6 placed and 19,910.4 routed. (Release 1.0 took 1.161
# and 1.076 from r2-freeze-route: 17,471, 18,793 and 20,289 um2.)
set cell_growth 1.123
set placed_growth 1.062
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
