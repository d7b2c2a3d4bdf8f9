# ==============================================================================
# write_netlist.tcl : Verilog netlist of a laid-out database
# ==============================================================================
read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
