# ---------------------------------------------------------------------------
# scan_swap.tcl  Replace every flop with its SDFH scan twin
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/pdn.odb

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# scan_replace does not work on ASAP7, so the swap is done in odb. DFFHQNx*
# and SDFHx* share D, CLK and QN, and SDFH stores the inverse of its
# multiplexed input on QN as DFFHQN does, so the function is unchanged
# with SE low. The instance keeps its name; SI is left open for stitching
# after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        puts "Not swapped: [$inst getName] ([[$inst getMaster] getName])"
        incr plain
    }
}
puts "Swapped $swapped flops to SDFH, $plain plain flops left"
if {$plain} {
    error "flops without a scan twin"
}

global_connect
write_db $env(DESIGN_DIR)/scan.odb
