# ---------------------------------------------------------------------------
# grt_final.tcl  Global route of the repaired design
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/grt_repaired.odb
source flow/grt_setup.tcl

global_route -use_cugr -allow_congestion -verbose

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast

write_db $env(DESIGN_DIR)/grt.odb
