# ---------------------------------------------------------------------------
# grt.tcl  Global routing and repair at its parasitics
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/repair.odb
source flow/grt_setup.tcl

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
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------------
# Repair at global-route parasitics
# ---------------------------------------------------------------------------
# Placement parasitics miss the routed layers and detours. On the r10 route
# 3,635 pins broke the slew or capacitance limit at SS, worst a two-pin net
# of about 160 um from an OA22x2 with 1,897 ps, and no later stage repaired
# them (sign-off counted 6,724 slew misses on r08). In a trial on r10's
# database this repair left 15 of the 3,635 and took setup from -908 to
# -821 ps. Setup repair with buffer moves is left out here: in
# that trial it had not finished its first pass after 50 minutes, since
# every new buffer breaks a global route that CUGR cannot mend
# incrementally. The repaired design is legalized here and routed again by
# grt_final.tcl in a session of its own: a second CUGR route in this
# session started from the first route's usage (138,822 nets in overflow
# in its first stage against 59,800).
repair_design
# Sizing alone, at this route's parasitics. Without
# buffer moves it takes minutes: on r19b's final global route it took WNS
# from -624 to -493 ps in 197 s on 4 threads (run r19 record), where the
# placement-parasitics sizing of the repair stage had left the routed worst
# paths untouched.
# In func alone, as in the repair stage
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    -repair_tns 0 -max_passes 60
unset_case_analysis [get_ports test_mode]
# No hold repair at these parasitics. Each hold buffer reroutes its nets
# through FastRoute's maze stage over the whole congested grid (a stack
# sample on r23 showed RepairHold::makeHoldDelay waiting in
# FastRouteCore::getOverflow2Dmaze), and on r23 it ran 39 minutes without
# finishing its first pass. Hold is repaired in the repair stage.
detailed_placement -max_displacement {500 100}
optimize_mirroring
global_connect
check_placement -verbose

write_db $env(DESIGN_DIR)/grt_repaired.odb
