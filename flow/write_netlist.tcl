# ---------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of the placed database
# ---------------------------------------------------------------------------
read_db $env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R} $env(NETLIST_OUT)
