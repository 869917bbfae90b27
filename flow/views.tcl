# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block for one corner
# ---------------------------------------------------------------------------
# Run once a corner (VIEW_CORNER = SS, TT or FF): with several corners in
# one session the fast model would take the slow clock-to-output.
read_db $env(DESIGN_DIR)/final.odb
set corner  $env(VIEW_CORNER)
set out_dir $env(DESIGN_DIR)/views
file mkdir $out_dir

foreach lib $env(VIEW_LIB_FILES) {
    read_liberty $lib
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
if {$corner eq "SS"} {
    write_spef $out_dir/grignan.spef
}
read_spef $out_dir/grignan.spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The card top drives the inputs itself, so the timing model is written
# with ideal drive; a driving cell here would count twice at the top.
set ::clock_tree_built 1
read_sdc constraints/grignan_func.sdc
set_drive 0 [all_inputs]
if {$corner eq "SS"} {
    write_sdc $out_dir/grignan.sdc
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name grignan_[string tolower $corner] -cell_name grignan \
    $out_dir/grignan_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/grignan.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/grignan.v
}
