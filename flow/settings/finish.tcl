# Finishing
# Filler of each flavour, since the filler placer matches the neighbours' implant
# (RVT from the threshold-voltage recovery)
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
