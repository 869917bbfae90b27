# ---------------------------------------------------------------------------
# final.tcl  Final database, DEF and netlist
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/route.odb

# Every cell that a repair or the fill added is on the supplies
global_connect
check_placement -verbose

write_db      $env(DESIGN_DIR)/final.odb
write_def     $env(DESIGN_DIR)/final.def
write_verilog $env(DESIGN_DIR)/final.v
