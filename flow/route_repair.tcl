# ---------------------------------------------------------------------------
# route_repair.tcl  Repair passes of the detailed router on the routed block
# ---------------------------------------------------------------------------
# The route stage runs one pass of the router, which leaves the violations
# of a global route that still overflows. This stage reads the routed
# database and runs further passes on it, as an ECO on the routed block.
#
# The router reads the existing wires of a routed database and keeps them:
# a session that only ran passes in the rip-up mode that works on markers
# (mode 0) left the r14 route unchanged (same wire length and via count),
# since the router keeps no markers across sessions and such a pass skips
# every worker without one. So the first pass here rips up and re-routes
# every net in each worker (mode 1), as the router's own second iteration
# does, with worker boxes shifted by two global-routing cells (offset -2)
# against the route stage's, so that the old box edges fall inside a
# worker; it leaves the markers that the later passes work on. Those (mode
# 0) re-route only the workers that hold a marker, with 8 maze iterations,
# a marker cost of 32 and the guides no longer binding, as the router's
# own later iterations do.
#
# Memory: the full pass keeps up to 1,024 workers in memory, as the route
# stage's pass does (47.1 GB peak on r14 with workers of 5 x 5 global-
# routing cells), so it uses the same worker size. Later passes build only
# the workers with markers.
#
# ROUTE_REPAIR_PASSES (default 2) is the number of marker passes. The
# router can write its result only once a session ends, so the count is
# chosen to end within a working day; every pass's violation count is in
# the log (DRT-0199).
read_db $env(DESIGN_DIR)/route.odb

file mkdir $env(DESIGN_DIR)/reports
set passes [expr {[info exists env(ROUTE_REPAIR_PASSES)] ? $env(ROUTE_REPAIR_PASSES) : 2}]
set offsets {0 -3 -5 -1 -4}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -single_step_dr \
    -output_drc $env(DESIGN_DIR)/reports/route_repair_drc.rpt \
    -verbose 1

# Arguments: worker size in global-routing cells, offset, maze iterations,
# route-shape cost, marker cost (none in the full pass, which has no markers
# to weigh yet), fixed-shape cost, marker decay, rip-up mode, guides followed
puts "route_repair: full pass"
drt::step_dr 5 -2 3 8 0 8 0.95 1 1
for {set pass 1} {$pass <= $passes} {incr pass} {
    set offset [lindex $offsets [expr {($pass - 1) % [llength $offsets]}]]
    puts "route_repair: marker pass $pass, offset $offset"
    drt::step_dr 7 $offset 8 8 32 8 0.95 0 0
}
drt::step_end

check_antennas -report_file $env(DESIGN_DIR)/reports/antennas_repair.rpt
write_db $env(DESIGN_DIR)/route_repaired.odb
