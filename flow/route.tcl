# ---------------------------------------------------------------------------
# route.tcl  Detailed routing
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/grt.odb
source flow/read_libraries.tcl
source $env(PLATFORM_DIR)/setRC.tcl

file mkdir $env(DESIGN_DIR)/reports
# One pass only while global routing still overflows: a capped run must
# write its database, with the violations that remain, inside a working day.
# Raise the cap once the global route is clean.
#
# Memory. The router keeps every worker of a batch (up to 1,024 workers) in
# memory until the batch ends. With its standard first pass (workers of 7 x 7
# global-routing cells, 6,351 of them here) the r07 route grew by about 31 MB
# a worker and the kernel ended it at 49 GB on this 48 GiB machine, at four
# threads as at eight. The first pass is therefore run as a single step with
# workers of 5 x 5 cells, whose boxes (with the router's fixed 2 um margin)
# cover about 0.7 of the area each, so that a batch holds less of the
# design. The other arguments are those of the router's own first pass:
# offset 0, 3 maze iterations, route-shape cost 8, marker cost 0,
# fixed-shape cost 8, marker decay 0.95, rip-up of all nets, guides followed.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -single_step_dr \
    -output_drc $env(DESIGN_DIR)/reports/route_drc.rpt \
    -verbose 1
drt::step_dr 5 0 3 8 0 8 0.95 1 1
drt::step_end

check_antennas -report_file $env(DESIGN_DIR)/reports/antennas.rpt
write_db $env(DESIGN_DIR)/route.odb
