// ---------------------------------------------------------------------------
// power_main.vlt  Tracing and bench signals for the power driver
// ---------------------------------------------------------------------------
`verilator_config

// Only the netlist's own nets are traced; cell pins take their nets' activity
tracing_off -file "*tb/models/*"
tracing_off -scope "grignan_tb" -levels 1

public_flat_rd -module "grignan_tb" -var "window_open"
