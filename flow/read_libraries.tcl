# ---------------------------------------------------------------------------
# read_libraries.tcl  Slow-corner Liberty for the OpenROAD stages
# ---------------------------------------------------------------------------
foreach lib $env(LIB_FILES) {
    read_liberty $lib
}
