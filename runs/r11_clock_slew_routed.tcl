# Clock-pin slew at TT on the routed r11 database with sign-off's TT SPEF (OpenSTA, not sign-off's check)
# Run from the project root: TRIAL_DB = final.odb of r11, TRIAL_SPEF = sign-off's TT SPEF of it,
# TRIAL_OUT = a TSV (slew, pin, driver, driver cell, fanout). Figures in the r11 detailed-route record.
read_db $env(TRIAL_DB)
foreach lib $env(TT_LIB_FILES) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc constraints/grignan_func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
read_spef $env(TRIAL_SPEF)
set out [open $env(TRIAL_OUT) w]
set n 0
foreach pin [get_pins -hierarchical */CLK] {
    set s [get_property $pin slew_max]
    set inst [get_property $pin full_name]
    set drv ""
    set net [get_nets -of_objects $pin]
    foreach d [get_pins -of_objects $net -filter "direction==output"] { set drv [get_property $d full_name] }
    set dcell ""
    if {$drv ne ""} { set dcell [get_property [get_cells -of_objects [get_pins $drv]] ref_name] }
    set fo [llength [get_pins -of_objects $net -filter "direction==input"]]
    puts $out "$s\t$inst\t$drv\t$dcell\t$fo"
    incr n
}
close $out
puts "PINS $n"
