# Netlist of a stitched database for the scan shift simulation
read_db $::env(SCAN_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $::env(SCAN_NETLIST)
