# ---------------------------------------------------------------------------
# power_estimate.tcl  Virus power estimate on the placed design
# ---------------------------------------------------------------------------
# Typical corner, placement parasitics and a toggle assumption in place of
# simulated activity: every input toggles in half the cycles, which is what the
# power-virus workload drives. The SRAMs are added from the specification's
# per-access figures, so the result is an estimate.
read_db $env(DESIGN_DIR)/place.odb
foreach lib $env(TT_LIB_FILES) {
    read_liberty $lib
}
read_sdc constraints/grignan_func.sdc
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set_power_activity -input -activity 0.5
set_power_activity -input_port clk -activity 2.0
set_power_activity -input_port lite_clk -activity 2.0
report_power

# Macros at one access a cycle: 4 x 3.0 + 4 x 2.0 + 4 x 1.2 mW
puts "SRAM model power 24.8 mW"
