# ---------------------------------------------------------------------------
# grt.tcl  Global routing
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
# Signals on M2 to M7 (M1 holds only cell pins), clocks on M4 to M7. Guides
# of the r04 and r07 trials loaded the horizontal M4 past its tracks over
# the centre of the core while M5 and M7 stayed below half, so the upper
# layers keep nearly all their tracks. M2 gives a third to pin access and
# its rails.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.05

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# CUGR finishes in minutes where FastRoute ran for hours on this design
# without converging. Overflow does not stop the stage: it is reported and
# judged before the detailed route starts.
file mkdir $env(DESIGN_DIR)/reports
global_route -use_cugr -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast

write_db $env(DESIGN_DIR)/grt.odb
