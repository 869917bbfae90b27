# ---------------------------------------------------------------------------
# power_windows.tcl  Typical-corner power of each activity window
# ---------------------------------------------------------------------------
foreach lib $env(TT_LIB_FILES) {
    read_liberty $lib
}
read_verilog $env(POWER_NETLIST)
link_design grignan
read_sdc constraints/grignan_func.sdc

# One report pair per SAIF file, named after it
set list [open $env(POWER_LIST)]
foreach saif [split [string trim [read $list]] "\n"] {
    set report [file rootname $saif]
    read_saif -scope TOP/grignan_tb/dut $saif
    report_activity_annotation > $report.annotation
    report_power -digits 6 > $report.power
    puts "power_windows: [file tail $saif]"
}
close $list
