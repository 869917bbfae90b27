# ---------------------------------------------------------------------------
# final.tcl  Fill, final database, DEF and netlist
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/route.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Decaps first in the list, so gaps take them where they fit. Each gap is
# filled in the threshold flavour of its neighbours, so every flavour's
# fillers are listed.
set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {R L SL} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers

# Every cell that a repair or the fill added is on the supplies
global_connect
check_placement -verbose

write_db      $env(DESIGN_DIR)/final.odb
write_def     $env(DESIGN_DIR)/final.def
write_verilog $env(DESIGN_DIR)/final.v
