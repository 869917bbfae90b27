# ---------------------------------------------------------------------------
# scan_stitch.tcl  Stitch 16 scan chains in placement order
# ---------------------------------------------------------------------------
# Sourced by place.tcl between global and detailed placement.

set block  [ord::get_db_block]
set chains 16

# Clock root of a net: back through clock gates and buffers to a port
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Flops by clock domain
# ---------------------------------------------------------------------------
set domains [dict create clk {} lite_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan flop [$inst getName] has clock root '$root'"
    }
    dict lappend domains $root $inst
}

# lite_clk flops get chains of their own, in proportion to their number
set total      [expr {[llength [dict get $domains clk]] + [llength [dict get $domains lite_clk]]}]
set lite_count [llength [dict get $domains lite_clk]]
set lite_chains [expr {$lite_count ? max(1, round($chains * double($lite_count) / $total)) : 0}]
set chain_split [dict create clk [expr {$chains - $lite_chains}] lite_clk $lite_chains]

# ---------------------------------------------------------------------------
# Order and stitch
# ---------------------------------------------------------------------------
# Each domain's flops are ordered in a serpentine over vertical strips, one
# strip per chain, and the order is cut into chains of equal length. A
# chain never ends on a synchronizer's first stage (D from a port), because
# its output then meets the asynchronous input.
set die_width [[$block getDieArea] dx]
set index 0
dict for {domain flops} $domains {
    set count [dict get $chain_split $domain]
    if {!$count} {
        continue
    }
    set strip [expr {$die_width / double($count)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $strip)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set length  [expr {int(ceil([llength $ordered] / double($count)))}]

    for {set part 0} {$part < $count} {incr part} {
        set chain [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
        set last  [lindex $chain end]
        if {[llength [[[$last findITerm D] getNet] getBTerms]]} {
            set chain [linsert [lrange $chain 0 end-1] end-1 $last]
        }

        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$output getNet]
        }

        set port [$block findBTerm "scan_out\[$index\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
        puts [format "Chain %2d  %-8s %5d flops" $index $domain [llength $chain]]
        incr index
    }
}
