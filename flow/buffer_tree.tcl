# ---------------------------------------------------------------------------
# buffer_tree.tcl  Placed buffer trees for high-fanout nets
# ---------------------------------------------------------------------------
# The trees are built in the database directly: insert_buffer updates timing
# after every call and took about seven seconds a buffer at this size. The
# new buffers are placed at their groups' centres and legalized by the
# stage's detailed placement.

proc bt_out_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc bt_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc bt_buffer_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[bt_is_buffer $inst]} {
            incr count
        }
    }
    return $count
}

# Centre of an instance terminal, in microns
proc bt_xy {iterm} {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set dbu  [[ord::get_db_block] getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split a list of {x y iterm} into groups of at most n by halving the longer
# side of their bounding box
proc bt_split {points n} {
    if {[llength $points] <= $n} {
        return [list $points]
    }
    set xs [lsort -real [lmap p $points {lindex $p 0}]]
    set ys [lsort -real [lmap p $points {lindex $p 1}]]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $points]
    # The two halves get the loads of ceil(g/2) and floor(g/2) of the g
    # groups that the list needs, shared out evenly
    set groups_total [expr {([llength $points] + $n - 1) / $n}]
    set half [expr {([llength $points] * (($groups_total + 1) / 2)) / $groups_total}]
    return [concat [bt_split [lrange $sorted 0 [expr {$half - 1}]] $n] \
                   [bt_split [lrange $sorted $half end] $n]]
}

# A name for a new buffer and its output net (NAME_n) that the block does not
# hold yet: a second pass over a database (a repair round) finds the names of
# the first pass taken, and dbInst_create then returns NULL.
proc bt_free_name {block base} {
    set name   $base
    set suffix 0
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_n] ne "NULL"} {
        incr suffix
        set name "${base}_r${suffix}"
    }
    return $name
}

# Tree from net to the given load terminals, built bottom up: the loads are
# split by position into groups of at most n, one buffer per group goes to
# the group's centre, and the new buffers' inputs are grouped the same way,
# level by level, until at most room of them are left on the net. Returns
# the number of levels and of buffers made.
proc bt_build {net loads n room leaf_cell branch_cell prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set level 0
    set made  0
    while {[llength $loads] > $room} {
        set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_cell : $branch_cell}]]
        if {$master eq "NULL" || $master eq ""} {
            error "buffer_tree: no master for level $level"
        }
        set points [lmap iterm $loads {concat [bt_xy $iterm] [list $iterm]}]
        set next {}
        set group_index 0
        foreach group [bt_split $points $n] {
            set sx 0.0
            set sy 0.0
            foreach p $group {
                set sx [expr {$sx + [lindex $p 0]}]
                set sy [expr {$sy + [lindex $p 1]}]
            }
            set base [bt_free_name $block "${prefix}_l${level}_${group_index}"]
            set buffer [odb::dbInst_create $block $master $base]
            set out    [odb::dbNet_create $block ${base}_n]
            if {$buffer eq "NULL" || $out eq "NULL"} {
                error "buffer_tree: could not create $base or its net ${base}_n"
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out
            foreach p $group {
                set iterm [lindex $p 2]
                $iterm disconnect
                $iterm connect $out
            }
            $buffer setLocation [expr {round($sx / [llength $group] * $dbu)}] \
                                [expr {round($sy / [llength $group] * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
            incr group_index
            incr made
        }
        set loads $next
        incr level
        if {$level > 12} {
            error "buffer_tree: [$net getName] not converging after $level levels"
        }
    }
    return [list $level $made]
}

# Input terminals of a net
proc bt_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
