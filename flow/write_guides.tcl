# ---------------------------------------------------------------------------
# write_guides.tcl  Route guides of the final global route
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/grt.odb
source flow/grt_setup.tcl

# grt.odb keeps no guides, so the route is made again as grt_final.tcl made it
global_route -use_cugr -allow_congestion
write_guides $env(DESIGN_DIR)/reports/grt.guide
