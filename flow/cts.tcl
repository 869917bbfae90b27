# ---------------------------------------------------------------------------
# cts.tcl  Clock trees for clk and lite_clk
# ---------------------------------------------------------------------------
read_db $env(DESIGN_DIR)/place.odb
source flow/read_corners.tcl
read_sdc constraints/grignan_func.sdc
source $env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would give the 12 SRAMs a macro tree of their own,
# clocked well ahead of the flops around them. Their clock pins are taken
# off the net here and hung on the nearest leaf of the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ---------------------------------------------------------------------------
# Clock tree synthesis
# ---------------------------------------------------------------------------
# LVT buffers, 12 sinks a cluster at most 30 um across; the root buffers
# get the router's default non-default rule of double spacing. Dummy loads
# are left out: with them the builder stopped on CTS-0118, finding no
# physical master for the inverter that it chose.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets \
    -dont_use_dummy_load

# ---------------------------------------------------------------------------
# Small gated nets
# ---------------------------------------------------------------------------
# Each outer-timer entry has a clock gate for its six flops, and the builder
# gave every one of the 1,024 a subtree of three buffers. Packed beside the
# gates and their hold buffers, they left the densest spots of the first
# routed trial. A gate with eight sinks or fewer drives them directly.
set flattened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated    [[$inst findITerm GCLK] getNet]
    set buffers  {}
    set sinks    {}
    set frontier [list $gated]
    while {[llength $frontier]} {
        set net      [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match clkbuf* [$load getName]] && [string match BUF* [[$load getMaster] getName]]} {
                lappend buffers $load
                lappend frontier [[$load findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    if {![llength $buffers] || [llength $sinks] > 8} {
        continue
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $gated
    }
    set nets [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
    }
    foreach net $nets {
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
    incr flattened
}
puts "Clock gates driving their sinks directly: $flattened"

# A clock gate that drives its registers directly is the last stage of the
# tree. The RTL instantiates the smallest gate, ICGx1, which gave 4,559 of
# the 4,675 register clock pins over sign-off's 60 ps clock slew at TT in a
# trial on the r10 global route (six registers a gate); ICGx2 in LVT left
# none of them over. Every gate with no tree buffer below it is resized so.
set strong_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} {
        continue
    }
    set buffered 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        $inst swapMaster $strong_gate
        incr resized
    }
}
puts "Clock gates driving registers resized to ICGx2: $resized"

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
# Placement stitched each chain in a serpentine over its strip, so that one
# shift hop in two or three joins flops of different leaf nets, whose
# arrivals differ by up to 150 ps between gated and ungated branches; most
# of the hold repair of the first trials sat on those SI pins. Each chain
# keeps its flops, but they are regrouped by the leaf net that clocks them:
# the groups follow one another in the order of their mean position along
# the old chain, and keep their old order inside. Only the hops between
# groups then cross leaf nets. Chain lengths are unchanged, and a chain
# still does not end on a synchronizer's first stage.
proc restitch_chain {index} {
    global block
    set in_net  [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out     [$block findBTerm "scan_out\[$index\]"]
    set end_net [$out getNet]
    set flops {}
    set net $in_net
    while {$net ne $end_net} {
        set following {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend following [$iterm getInst]
            }
        }
        if {[llength $following] != 1 || [llength $flops] > 100000} {
            error "scan chain $index: no single SI pin on net [$net getName]"
        }
        lappend flops [lindex $following 0]
        set net [[[lindex $following 0] findITerm QN] getNet]
    }

    set old_crossings 0
    set previous_leaf ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr old_crossings
        }
        set previous_leaf $leaf
    }

    set groups [dict create]
    set position 0
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
        incr position
    }
    set keyed {}
    dict for {leaf members} $groups {
        set sum 0.0
        foreach member $members {
            set sum [expr {$sum + [lindex $member 0]}]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] [lmap member $members {lindex $member 1}]]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $keyed] {
        lappend ordered {*}[lindex $group 1]
    }
    set last [lindex $ordered end]
    if {[llength [[[$last findITerm D] getNet] getBTerms]]} {
        set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
    }

    set crossings 0
    set previous $in_net
    set previous_leaf ""
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr crossings
        }
        set previous_leaf $leaf
        set previous [[$inst findITerm QN] getNet]
    }
    $out disconnect
    $out connect $previous
    return [list [llength $ordered] [dict size $groups] $old_crossings $crossings]
}

for {set index 0} {$index < 16} {incr index} {
    lassign [restitch_chain $index] length leaves old_crossings crossings
    puts [format "Scan chain %2d: %5d flops on %4d leaf nets, hops between leaf nets %5d before, %4d after" \
        $index $length $leaves $old_crossings $crossings]
}

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# net that feeds the nearest register leaf buffer, so that it is clocked
# with the flops of that leaf. A leaf qualifies when it drives flops and
# no clock gate, and buffers alone lead back to the clock port, so the
# SRAM is clocked like an ungated register.
proc ungated_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set leaves {}
set sram_index 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set flops 0
    set gates 0
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
        set master [[[$sink getInst] getMaster] getName]
        if {[string match SDFH* $master]} { incr flops }
        if {[string match ICG* $master]} { incr gates }
    }
    if {$flops && !$gates && [ungated_root $input] ne ""} {
        lappend leaves [list $input [ungated_root $input] {*}[$inst getLocation]]
    }
}

foreach entry $sram_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net leaf_root leaf_x leaf_y
        if {$leaf_root ne $root} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $root for [[$iterm getInst] getName]"
    }
    set sram [[$iterm getInst] getName]
    incr sram_index
    $iterm connect $best
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$best getName] -load_pins [list $sram/clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index
    puts [format "SRAM %s clocked from %s, leaf %.1f um away" $sram [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Buffers away from the inner corner
# ---------------------------------------------------------------------------
# The crossbar and the descriptor port already crowd the notch's inner
# corner, where bump coverage is thinnest. Clock buffers within 20 um of it
# are moved out along the line from the corner, before legalization.
# ---------------------------------------------------------------------------
# Leaf buffers beside their registers
# ---------------------------------------------------------------------------
# The builder legalizes a leaf buffer that falls on a macro to the macro's
# edge: in the r10 trial the leaves of bank 3's state-buffer entries stood at
# x = 234 um while their 9 to 16 registers lay at x = 291 to 301 um, and
# their clock pins read up to 250 ps of slew at TT. A leaf buffer (one that
# drives no other tree buffer or gate) more than 10 um from the centre of
# its loads' pins is moved to that centre; the legalizer below places it.
set recentred 0
set recentred_um 0.0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    set leaf 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match clkbuf* [$load getName]] || [string match ICG* [[$load getMaster] getName]]} {
            set leaf 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$load getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
    if {!$leaf || !$loads} {
        continue
    }
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    lassign [$inst getLocation] x y
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$distance > 10.0 * $dbu} {
        set half_w [expr {[[$inst getMaster] getWidth] / 2}]
        set half_h [expr {[[$inst getMaster] getHeight] / 2}]
        $inst setLocation [expr {int($centre_x) - $half_w}] [expr {int($centre_y) - $half_h}]
        incr recentred
        set recentred_um [expr {$recentred_um + $distance / double($dbu)}]
    }
}
puts [format "Leaf buffers moved to the centre of their loads: %d, %.0f um in all" $recentred $recentred_um]

set die [$block getDieArea]
set corner_x 0
set corner_y 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set corner_x [$box xMin]
        set corner_y [$box yMin]
    }
}
if {!$corner_x} {
    error "notch blockage not found"
}
set keep_out [expr {20.0 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match clk* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set dx [expr {double($x - $corner_x)}]
    set dy [expr {double($y - $corner_y)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance >= $keep_out} {
        continue
    }
    if {$distance < 1.0} {
        set dx -1.0
        set dy -1.0
        set distance [expr {sqrt(2.0)}]
    }
    # Points inside the notch go west or south, out of the blockage
    if {$dx > 0 && $dy > 0} {
        if {$dx < $dy} { set dx -$dx } else { set dy -$dy }
    }
    set scale [expr {$keep_out / $distance}]
    $inst setLocation [expr {int($corner_x + $dx * $scale)}] [expr {int($corner_y + $dy * $scale)}]
    incr moved
}
puts "Clock buffers moved away from the inner corner: $moved"

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {500 100}

# ---------------------------------------------------------------------------
# Propagated clocks
# ---------------------------------------------------------------------------
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean arrival. The mode pins are left free, so that
# one repair covers scan shift and the reset bypass too.
set ::clock_tree_built 1
read_sdc constraints/grignan_func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Register tree latency
# ---------------------------------------------------------------------------
# The builder delays the ungated register tree until it meets the latest
# gated branch, but the gated branches then lose their buffers and get
# stronger gates above, so that tree ends up the latest part of clk: on r14
# its registers arrived 34 ps after the mean of all registers at SS, and
# with them nearly every port register. Delay buffers ahead of its root are
# bypassed while its registers' mean stays more than half a buffer after the
# mean of all. Both means are of the late arrival, which with both corners
# loaded is that of the slow corner.
proc late_clock_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc register_tree_pins {root} {
    set pins {}
    set frontier [list [[$root findITerm Y] getNet]]
    while {[llength $frontier]} {
        set net      [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend frontier [[$inst findITerm Y] getNet]
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[sta::is_clock $pin]} {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} {
        error "register tree below [$root getName] reaches no register"
    }
    return $pins
}

set register_root [$block findInst clkbuf_regs_0_clk]
if {$register_root eq "NULL"} {
    error "register tree root clkbuf_regs_0_clk not found"
}
set root_pin [$register_root findITerm A]
set all_clock_pins [all_registers -clock clk -clock_pins]
set bypassed 0
while 1 {
    set tree_mean [late_clock_mean [register_tree_pins $register_root]]
    set all_mean  [late_clock_mean $all_clock_pins]
    set feed   [$root_pin getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || [llength [$feed getITerms]] != 2} {
        break
    }
    set delay_buffer [$driver getInst]
    if {![string match delaybuf_* [$delay_buffer getName]]} {
        break
    }
    set stage [expr {[get_property [sta::find_pin "[$delay_buffer getName]/Y"] arrival_max_rise] \
        - [get_property [sta::find_pin "[$delay_buffer getName]/A"] arrival_max_rise]}]
    if {$tree_mean - $all_mean < $stage / 2} {
        break
    }
    set upstream [[$delay_buffer findITerm A] getNet]
    $root_pin disconnect
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $feed
    $root_pin connect $upstream
    estimate_parasitics -placement
    incr bypassed
}
puts [format "Delay buffers bypassed ahead of the register tree: %d, its late mean %.1f ps against %.1f ps for all %d registers" \
    $bypassed $tree_mean $all_mean [llength $all_clock_pins]]

# ---------------------------------------------------------------------------
# lite_clk against clk
# ---------------------------------------------------------------------------
# lite_clk is synchronous to clk and its tree is far shallower, so a chain
# of buffers goes in ahead of its root until its mean arrival at the slow
# corner meets that of clk. Crossings between the two are then timed with
# little skew. Each measurement walks every register, so the chain is
# sized from a first estimate of 25 ps a buffer and corrected once.
proc lite_delay_chain {count} {
    global block dbu
    set root [$block findInst clkbuf_0_lite_clk]
    lassign [$root getLocation] root_x root_y
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::lite_delays]
        set feed [[$root findITerm A] getNet]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$feed getName] -load_pins {clkbuf_0_lite_clk/A} \
            -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) + 0.27 * $index}]] \
            -buffer_name clkbuf_lite_delay_$index -net_name clknet_lite_delay_$index
    }
    estimate_parasitics -placement
}

set lite_delays 0
set clk_arrival [mean_clock_arrival clk slow]
set lite_arrival [mean_clock_arrival lite_clk slow]
puts [format "Mean arrival at the slow corner: clk %.1f ps, lite_clk %.1f ps" $clk_arrival $lite_arrival]
lite_delay_chain [expr {max(0, int(round(($clk_arrival - $lite_arrival) / 25.0)))}]
set step [expr {$lite_delays ? max(5.0, ([mean_clock_arrival lite_clk slow] - $lite_arrival) / $lite_delays) : 25.0}]
lite_delay_chain [expr {max(0, int(round(($clk_arrival - [mean_clock_arrival lite_clk slow]) / $step)))}]
puts [format "lite_clk delay buffers: %d, mean arrival %.1f ps against clk %.1f ps" $lite_delays \
    [mean_clock_arrival lite_clk slow] $clk_arrival]
detailed_placement -max_displacement {500 100}
estimate_parasitics -placement

report_clock_skew -setup -scenes slow
report_clock_skew -hold  -scenes fast
report_clock_latency -clocks clk -scenes slow
report_worst_slack -max
report_worst_slack -min

report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 20 -format end -scenes fast

write_db $env(DESIGN_DIR)/cts.odb
