# Elaborated RTL as plain Verilog, assertions removed, for Icarus
read_verilog -lib tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_64x64.v tb/cells/ICGx1_ASAP7_75t_L.v
read_slang rtl/*.sv --top chakwal_dea
hierarchy -top chakwal_dea
proc
chformal -remove
opt_clean
write_verilog -noattr build/xcheck/chakwal_dea_rtl.v
