# Trial of flow/reset_tree.tcl (run r12 record): bist-mode endpoints from the reset ports on
# r11's clock-tree database, before and after the tree and repair_design. Run from the
# project root with TRIAL_DB set to the clock-tree database (cts.odb) of r11.
read_db $env(TRIAL_DB)
source flow/read_libraries.tcl
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set ::clock_tree_built 1
read_sdc constraints/grignan_bist.sdc
proc count_viol {tag} {
  estimate_parasitics -placement
  set ends [find_timing_paths -from [get_ports {rst_n lite_rst_n}] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set n [llength $ends]; set tns 0.0; set wns 0.0
  foreach p $ends { set s [get_property $p slack]; set tns [expr {$tns+$s}]; if {$s < $wns} {set wns $s} }
  puts "=== $tag: $n endpoints from the reset ports miss, WNS $wns TNS $tns"
  report_worst_slack -max
  report_tns
}
count_viol baseline
source flow/reset_tree.tcl
repair_design
count_viol tree
