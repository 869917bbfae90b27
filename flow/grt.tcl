# ---------------------------------------------------------------------------
# grt.tcl  Global routing, repair on routed estimates, fill
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/repair.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/grignan_func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# Signals on M2 to M7 (M1 holds only cell pins), clocks on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Overflow does not stop the stage: it is reported and judged before the
# detailed route starts.
file mkdir $env(DESIGN_DIR)/reports
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $env(DESIGN_DIR)/reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells {HB*xp67_ASAP7*}]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 5
set_dont_use [get_lib_cells {HB*xp67_ASAP7*}]
detailed_placement -max_displacement {500 100}
global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $env(DESIGN_DIR)/reports/congestion_incremental.rpt

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Decaps first in the list, so gaps take them where they fit.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast

write_db $env(DESIGN_DIR)/grt.odb
