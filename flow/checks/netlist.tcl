read_db $::env(DESIGN_DB)
write_verilog $::env(OUT_NETLIST)
