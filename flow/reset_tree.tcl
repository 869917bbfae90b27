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

proc rt_out_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc rt_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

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
                if {[rt_is_buffer $inst]} {
                    lappend buffers $name
                    set out [rt_out_net $inst]
                    if {$out ne ""} {
                        lappend next $out
                    }
                } elseif {$depth < 3 && ![$inst isBlock] && ![string match SDF* $master]
                          && ![string match ICG* $master]} {
                    set out [rt_out_net $inst]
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

# Centre of an instance terminal, in microns
proc rt_xy {iterm} {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set dbu  [[ord::get_db_block] getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split a list of {x y pin} into groups of at most n by halving the longer
# side of their bounding box
proc rt_split {points n} {
    if {[llength $points] <= $n} {
        return [list $points]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set xs_sorted [lsort -real $xs]
    set ys_sorted [lsort -real $ys]
    set dx [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0]}]
    set dy [expr {[lindex $ys_sorted end] - [lindex $ys_sorted 0]}]
    set index [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -real -index $index $points]
    # The two halves get the loads of ceil(g/2) and floor(g/2) of the g
    # groups that the list needs, shared out evenly
    set groups_total [expr {([llength $points] + $n - 1) / $n}]
    set half [expr {([llength $points] * (($groups_total + 1) / 2)) / $groups_total}]
    return [concat [rt_split [lrange $sorted 0 [expr {$half - 1}]] $n] \
                   [rt_split [lrange $sorted $half end] $n]]
}

# The tree is built in the database directly: insert_buffer updates timing
# after every call and took about seven seconds a buffer at this size.
proc rt_build {net_name n leaf_cell branch_cell} {
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set net    [$block findNet $net_name]
    set level  0
    set made   0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $n} {
            break
        }
        set points [lmap iterm $loads {concat [rt_xy $iterm] [list $iterm]}]
        set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_cell : $branch_cell}]]
        if {$master eq "NULL" || $master eq ""} {
            error "reset_tree: no master for level $level"
        }
        set group_index 0
        foreach group [rt_split $points $n] {
            set sx 0.0
            set sy 0.0
            foreach p $group {
                set sx [expr {$sx + [lindex $p 0]}]
                set sy [expr {$sy + [lindex $p 1]}]
            }
            set cx [expr {round($sx / [llength $group] * $dbu)}]
            set cy [expr {round($sy / [llength $group] * $dbu)}]
            set base "rst_tree_[regsub -all {[^A-Za-z0-9]} $net_name _]_l${level}_${group_index}"
            set buffer [odb::dbInst_create $block $master $base]
            set out    [odb::dbNet_create $block ${base}_n]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out
            foreach p $group {
                set iterm [lindex $p 2]
                $iterm disconnect
                $iterm connect $out
            }
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            incr group_index
            incr made
        }
        incr level
        if {$level > 12} {
            error "reset_tree: $net_name not converging after $level levels"
        }
    }
    return [list $level $made]
}

proc reset_tree_build {ports n leaf_cell branch_cell} {
    set block [ord::get_db_block]
    lassign [rt_walk $block $ports] buffers gates
    if {![llength $buffers]} {
        error "reset_tree: no buffers found below $ports"
    }
    set count_before 0
    foreach inst [$block getInsts] {
        if {[rt_is_buffer $inst]} {
            incr count_before
        }
    }
    # A list argument: remove_buffers with no instance strips every buffer
    remove_buffers {*}$buffers
    set count_after 0
    foreach inst [$block getInsts] {
        if {[rt_is_buffer $inst]} {
            incr count_after
        }
    }
    puts "reset_tree: removed [expr {$count_before - $count_after}] buffers below $ports ([llength $buffers] found)"
    if {$count_before - $count_after != [llength $buffers]} {
        error "reset_tree: remove_buffers took [expr {$count_before - $count_after}] buffers, not [llength $buffers]"
    }
    # The bypass gates' output nets, and the port nets themselves: their
    # names after the removal are read from the drivers
    set nets {}
    foreach name $gates {
        set out [rt_out_net [$block findInst $name]]
        if {$out ne ""} {
            lappend nets [$out getName]
        }
    }
    foreach port $ports {
        lappend nets [[[$block findBTerm $port] getNet] getName]
    }
    foreach net_name [lsort -unique $nets] {
        set net [$block findNet $net_name]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr fanout
            }
        }
        if {$fanout <= $n} {
            continue
        }
        lassign [rt_build $net_name $n $leaf_cell $branch_cell] levels made
        puts "reset_tree: $net_name, $fanout loads: $made buffers in $levels levels"
    }
}

reset_tree_build {rst_n lite_rst_n} $reset_tree_fanout $reset_tree_leaf_cell $reset_tree_branch_cell
