# ---------------------------------------------------------------------------
# thin_cells.tcl  Copy of a database with every sixth cell removed
# ---------------------------------------------------------------------------
read_db $env(THIN_FROM)
set block [ord::get_db_block]

set index   0
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[incr index] % 6 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Removed $removed of $index standard cells"
write_db $env(THIN_TO)
