# ---------------------------------------------------------------------------
# route.tcl  Detailed routing
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/grt.odb
source flow/read_libraries.tcl
source $env(PLATFORM_DIR)/setRC.tcl

file mkdir $env(DESIGN_DIR)/reports
# One pass only while global routing still overflows: the first pass of
# the r07 route read its guides for 40 minutes at 42 GB, and a capped run
# must write its database, with the violations that remain, inside a
# working day. Raise the cap once the global route is clean.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -droute_end_iter 1 \
    -output_drc $env(DESIGN_DIR)/reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

check_antennas -report_file $env(DESIGN_DIR)/reports/antennas.rpt
write_db $env(DESIGN_DIR)/route.odb
