# ---------------------------------------------------------------------------
# read_corners.tcl  Slow and fast Liberty for clock tree and routing
# ---------------------------------------------------------------------------
# The SRAMs have one view, which serves both corners.
define_corners slow fast

foreach lib $env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $env(FF_LIB_FILES) {
    read_liberty -corner fast $lib
}
