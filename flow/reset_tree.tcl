# ---------------------------------------------------------------------------
# reset_tree.tcl  Buffer trees for the reset distribution
# ---------------------------------------------------------------------------
# Sourced by repair.tcl after the clock tree, before repair_design.
#
# Why. Each reset port reaches its domain's registers through the bypass
# gates that test_mode selects (the synchronized reset takes the same gates
# in the other modes), and below them through the buffers that synthesis and
# the placement stage's repair_design strung along the nets: 685 buffers in
# 24 levels below rst_n on r11's clock-tree database. In mode bist the port
# has the asynchronous inputs' bound of one core period through the bypass,
# and that chain missed it by 469 ps at placement parasitics (r11) and by
# 843 ps on r08's route. repair_design alone, given the unbuffered nets,
# strings its buffers in a chain of 24 again (trial on r11, -1,026 ps).
#
# What. Every buffer within reach of the reset ports (through at most three
# bypass gates, then through buffers only) is removed. Each net that is left
# with more than reset_tree_fanout (10) loads is then given a tree built bottom
# up: its loads are split by position into groups of at most
# reset_tree_fanout (halving the longer side of their bounding box each
# time), one buffer per group goes to the group's centre, and the new
# buffers' inputs are grouped the same way, level by level, until the net's
# own driver has at most that many loads. repair_design and
# repair_timing then size the tree like any other net.
#
# Trial on r11's clock-tree database, mode bist at SS with placement
# parasitics, repair_design after the tree (scripts kept with the r12
# record): endpoints reached from the reset ports that miss their bound
# went from 11,877 to 6,417 and their total from -1,874 ns to -1,215 ns,
# but the worst of them from -469 ps to -528 ps. That path leaves the tree's
# leaf at 575 ps and then runs through about 1,000 ps of the calendar's
# logic (slot SRAM address, held slot), where the reset is a term of a deep
# cone; the chain reached that corner earlier. No tree meets the bound there.
#
# The new buffers are named rst_tree_NET_lLEVEL_INDEX.

set reset_tree_fanout 10
set reset_tree_leaf_cell   BUFx4f_ASAP7_75t_L
set reset_tree_branch_cell BUFx12f_ASAP7_75t_L

source flow/buffer_tree.tcl

# Walk from the reset ports: through up to three levels of bypass gates,
# then through buffers only. Returns the buffers and the bypass gates.
proc rt_walk {block ports} {
    set buffers {}
    set seen    [dict create]
    set front   {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || $bterm eq ""} {
            error "reset_tree: no port $port"
        }
        lappend front [$bterm getNet]
    }
    set depth 0
    set gates {}
    while {[llength $front] && $depth < 64} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                set master [[$inst getMaster] getName]
                if {[bt_is_buffer $inst]} {
                    lappend buffers $name
                    set out [bt_out_net $inst]
                    if {$out ne ""} {
                        lappend next $out
                    }
                } elseif {$depth < 3 && ![$inst isBlock] && ![string match SDF* $master]
                          && ![string match ICG* $master]} {
                    set out [bt_out_net $inst]
                    if {$out ne ""} {
                        lappend next $out
                        lappend gates $name
                    }
                }
            }
        }
        set front $next
        incr depth
    }
    return [list $buffers [lsort -unique $gates]]
}

proc reset_tree_build {ports n leaf_cell branch_cell} {
    set block [ord::get_db_block]
    lassign [rt_walk $block $ports] buffers gates
    if {![llength $buffers]} {
        error "reset_tree: no buffers found below $ports"
    }
    set count_before [bt_buffer_count $block]
    # A list argument: remove_buffers with no instance strips every buffer
    remove_buffers {*}$buffers
    set count_after [bt_buffer_count $block]
    puts "reset_tree: removed [expr {$count_before - $count_after}] buffers below $ports ([llength $buffers] found)"
    if {$count_before - $count_after != [llength $buffers]} {
        error "reset_tree: remove_buffers took [expr {$count_before - $count_after}] buffers, not [llength $buffers]"
    }
    # The bypass gates' output nets, and the port nets themselves: their
    # names after the removal are read from the drivers
    set nets {}
    foreach name $gates {
        set out [bt_out_net [$block findInst $name]]
        if {$out ne ""} {
            lappend nets [$out getName]
        }
    }
    foreach port $ports {
        lappend nets [[[$block findBTerm $port] getNet] getName]
    }
    foreach net_name [lsort -unique $nets] {
        set net [$block findNet $net_name]
        set loads [bt_loads $net]
        set fanout [llength $loads]
        if {$fanout <= $n} {
            continue
        }
        set prefix "rst_tree_[regsub -all {[^A-Za-z0-9]} $net_name _]"
        lassign [bt_build $net $loads $n $n $leaf_cell $branch_cell $prefix] levels made
        puts "reset_tree: $net_name, $fanout loads: $made buffers in $levels levels"
    }
}

reset_tree_build {rst_n lite_rst_n} $reset_tree_fanout $reset_tree_leaf_cell $reset_tree_branch_cell
