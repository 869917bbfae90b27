# ---------------------------------------------------------------------------
# place.tcl  Timing-driven global placement and legalization
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/scan.odb
source flow/read_libraries.tcl
read_sdc constraints/grignan_func.sdc
source $env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# Signals stay on M2 to M7; M8 and M9 carry only the power mesh. Clock
# wires are estimated on M5, whose resistance is far below the platform's
# clock figure.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# CI places without timing-driven weighting (GPL_TIMING_DRIVEN = 0), which
# at this size takes a fraction of the time and still shows every
# constraint, macro and supply fault.
if {$env(GPL_TIMING_DRIVEN)} {
    global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
} else {
    global_placement -density 0.60 -pad_left 1 -pad_right 1
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns

write_db $env(DESIGN_DIR)/place.odb
