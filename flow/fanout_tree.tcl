# ---------------------------------------------------------------------------
# fanout_tree.tcl  Placed trees in place of synthesis buffer chains
# ---------------------------------------------------------------------------
# Sourced by place.tcl after global placement, with placement parasitics.
#
# ABC buffers every net of more than ten loads as a chain of BUFx2 or BUFx3,
# each driving nine loads and the next buffer, with the loads it finds
# critical at the head. On r12's clock-tree database 2,272 nets had a chain
# deeper than a tree of ten would need plus one level, with 12,693 buffers,
# up to 19 levels for 257 loads. The slot search's end mask went through six
# buffers of fanout ten (about 500 ps), and the bank's ring-buffer write
# data through 15 of them from the time base (1,100 ps). repair_design
# strings such a net in a chain again when its buffers are removed (run r05).
#
# Every such chain is removed and the net is given a tree of buffer_tree.tcl,
# except the loads that were most critical on the chain: up to four loads
# with negative slack whose required time is within 80 ps of the net's
# earliest stay on the driver. Without that, the trees moved the calendar's
# worst paths by up to 246 ps the wrong way in the trial (run r14 record).
# Clock nets and trees that reach a port are left alone. The reset nets get
# their own trees in the repair stage (reset_tree.tcl).

source flow/buffer_tree.tcl

set fanout_tree_limit       10
set fanout_tree_critical    4
set fanout_tree_window      80
set fanout_tree_leaf_cell   BUFx4f_ASAP7_75t_L
set fanout_tree_branch_cell BUFx12f_ASAP7_75t_L

# Levels of a tree of n that reaches loads
proc ft_levels {loads n} {
    set levels 0
    set reach  $n
    while {$loads > $reach} {
        incr levels
        set reach [expr {$reach * $n}]
    }
    return $levels
}

# The driver of a net, as {inst NAME PIN} or {port NAME {}}, or empty
proc ft_root {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
        if {[bt_is_buffer [$driver getInst]]} {
            return ""
        }
        return [list inst [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
    if {[llength [$net getBTerms]]} {
        return [list port [[lindex [$net getBTerms] 0] getName] ""]
    }
    return ""
}

proc ft_root_net {root} {
    set block [ord::get_db_block]
    lassign $root kind name pin
    if {$kind eq "port"} {
        return [[$block findBTerm $name] getNet]
    }
    return [[[$block findInst $name] findITerm $pin] getNet]
}

# Slack and required time (slack plus latest arrival) of a load, in ps
proc ft_margin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    set slack [get_property $pin slack_max]
    set rise  [get_property $pin arrival_max_rise]
    set fall  [get_property $pin arrival_max_fall]
    foreach value [list $slack $rise $fall] {
        if {![string is double -strict $value] || $value > 1e9} {
            return ""
        }
    }
    return [list $slack [expr {$slack + max($rise, $fall)}]]
}

# Chains to rebuild: {root buffers end-loads}
proc ft_collect {n} {
    set chains {}
    foreach net [[ord::get_db_block] getNets] {
        set root [ft_root $net]
        if {$root eq ""} {
            continue
        }
        set front   [list $net]
        set depth   0
        set buffers {}
        set loads   {}
        set skip    0
        while {[llength $front]} {
            set next {}
            foreach branch $front {
                if {$branch ne $net && [llength [$branch getBTerms]]} {
                    set skip 1
                }
                foreach iterm [bt_loads $branch] {
                    set inst [$iterm getInst]
                    if {[bt_is_buffer $inst]} {
                        lappend buffers [$inst getName]
                        set out [bt_out_net $inst]
                        if {$out ne ""} {
                            lappend next $out
                        }
                        continue
                    }
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                        set skip 1
                    }
                    lappend loads $iterm
                }
            }
            set front $next
            if {[llength $next]} {
                incr depth
            }
        }
        if {$skip || ![llength $buffers]} {
            continue
        }
        if {$depth > [ft_levels [llength $loads] $n] + 1} {
            lappend chains [list $root $buffers $loads]
        }
    }
    return $chains
}

# The loads that stay on the driver, as INST/PIN names
proc ft_critical {loads count window} {
    set timed {}
    foreach iterm $loads {
        set margin [ft_margin $iterm]
        if {$margin ne ""} {
            lappend timed [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}$margin]
        }
    }
    if {![llength $timed]} {
        return {}
    }
    set timed [lsort -real -index 2 $timed]
    set earliest [lindex $timed 0 2]
    set kept {}
    foreach entry [lrange $timed 0 [expr {$count - 1}]] {
        lassign $entry name slack required
        if {$slack < 0 && $required <= $earliest + $window} {
            lappend kept $name
        }
    }
    return $kept
}

# ---------------------------------------------------------------------------
# Rebuild
# ---------------------------------------------------------------------------
set block  [ord::get_db_block]
set chains [ft_collect $fanout_tree_limit]
set kept   {}
set kept_total 0
foreach chain $chains {
    set names [ft_critical [lindex $chain 2] $fanout_tree_critical $fanout_tree_window]
    lappend kept $names
    incr kept_total [llength $names]
}

set buffers {}
foreach chain $chains {
    lappend buffers {*}[lindex $chain 1]
}
if {![llength $buffers]} {
    error "fanout_tree: no buffer chains found"
}
set count_before [bt_buffer_count $block]
# A list argument: remove_buffers with no instance strips every buffer
remove_buffers {*}$buffers
set count_after [bt_buffer_count $block]
puts "fanout_tree: [llength $chains] nets, removed [expr {$count_before - $count_after}] buffers ([llength $buffers] found), $kept_total critical loads kept on their drivers"
if {$count_before - $count_after != [llength $buffers]} {
    error "fanout_tree: remove_buffers took [expr {$count_before - $count_after}] buffers, not [llength $buffers]"
}

set made_total 0
set index 0
foreach chain $chains names $kept {
    set net  [ft_root_net [lindex $chain 0]]
    set keep [dict create]
    foreach name $names {
        dict set keep $name 1
    }
    set loads {}
    foreach iterm [bt_loads $net] {
        if {![dict exists $keep "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
            lappend loads $iterm
        }
    }
    set room [expr {$fanout_tree_limit - [llength $names]}]
    lassign [bt_build $net $loads $fanout_tree_limit $room $fanout_tree_leaf_cell \
                 $fanout_tree_branch_cell fanout_tree_$index] levels made
    incr made_total $made
    incr index
}
puts "fanout_tree: $made_total buffers built"
