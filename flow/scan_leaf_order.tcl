# Scan chains stitched again in clock leaf order, once the tree is built (SCAN_LEAF_ORDER, a trial the signed-off flow
# does not set; sourced by flow/trial_post_cts.tcl)
#
# The chains are stitched after global placement by location alone (flow/scan_stitch.tcl), so neighbours in a chain
# often hang on different leaf nets of the tree, and the clock skew between two leaves eats the shift path's hold
# margin: f14 counted 3,758 of 6,583 hold buffers on scan shift paths, nearly all between registers on different
# leaf nets. Here each chain keeps its flops, its length and its ports, and its order becomes: the chain's leaf
# groups (flops of one chain on one leaf net) in the serpentine order of scan_stitch.tcl by their centroids, and the
# flops of a group in the same direction, so that most neighbours share a leaf.

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc plain_buffer {inst} {
    return [expr {[string match BUF* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}]
}

# The next flop of a chain from a net, through plain buffers; the buffers passed are returned too
proc next_in_chain {net} {
    set passed {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list $inst $iterm $passed]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[plain_buffer $inst] && [llength [$net getITerms]] >= 2} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend passed $inst
                    set next $out
                    break
                }
            }
        }
        if {$next eq ""} {
            return [list "" "" $passed]
        }
        set net $next
    }
    return [list "" "" $passed]
}

# Port nets as scan_stitch.tcl finds them
proc head_net {bterm} {
    set net [$bterm getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] == 1 && [plain_buffer [[lindex $sinks 0] getInst]]} {
        set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc tail_pin {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [plain_buffer [$iterm getInst]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

proc centre {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

set changed 0
set removed 0
set before_total 0
set after_total 0
for {set chain 0} {$chain < 16} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan chain $chain has no ports"
    }
    set head [head_net $in_port]

    # The chain as stitched, with any buffers that placement put on its nets
    set members {}
    set buffers {}
    set net $head
    while 1 {
        lassign [next_in_chain $net] inst iterm passed
        if {$inst eq ""} break
        lappend buffers {*}$passed
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $members] > 100000} {
            error "scan chain $chain does not end"
        }
    }
    set tail [tail_pin $out_port]
    if {[$tail getNet] ne $net && [lindex [next_in_chain $net] 0] eq ""} {
        # The last flop's net reaches the scan output through buffers
        set found 0
        set walk $net
        for {set depth 0} {$depth < 16 && !$found} {incr depth} {
            if {$walk eq [$tail getNet]} {
                set found 1
                break
            }
            set step ""
            foreach iterm [$walk getITerms] {
                if {[$iterm isInputSignal] && [plain_buffer [$iterm getInst]]} {
                    lappend buffers [$iterm getInst]
                    set step [[[$iterm getInst] findITerm Y] getNet]
                    break
                }
            }
            if {$step eq ""} break
            set walk $step
        }
        if {!$found} {
            error "scan chain $chain: the last flop [evpn::plain_name [lindex $members end]] does not reach scan_out"
        }
    }
    set leaves_before 0
    for {set i 1} {$i < [llength $members]} {incr i} {
        if {[leaf_of [lindex $members $i]] ne [leaf_of [lindex $members $i-1]]} {
            incr leaves_before
        }
    }

    # Leaf groups in serpentine order of their centres, flops of a group in the same direction
    set groups [dict create]
    foreach inst $members {
        dict lappend groups [leaf_of $inst] $inst
    }
    set placed {}
    dict for {leaf insts} $groups {
        lassign [centre $insts] x y
        lappend placed [list $leaf $x $y]
    }
    set by_x [lsort -real -index 1 $placed]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -index 2 [lrange $by_x $half end]]
    set order {}
    foreach {side list} [list down $west up $east] {
        foreach entry $list {
            set insts {}
            foreach inst [dict get $groups [lindex $entry 0]] {
                lassign [$inst getLocation] x y
                lappend insts [list $inst $x $y]
            }
            set sorted [expr {$side eq "down" ? [lsort -integer -decreasing -index 2 $insts] : [lsort -integer -index 2 $insts]}]
            foreach item $sorted {
                lappend order [lindex $item 0]
            }
        }
    }
    if {[llength $order] != [llength $members]} {
        error "scan chain $chain: [llength $order] flops ordered of [llength $members]"
    }

    # Buffers on the old chain nets go; their nets are joined back to the driver's net first
    foreach buffer $buffers {
        set in_net [[$buffer findITerm A] getNet]
        set out_net [[$buffer findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $in_net
            }
        }
        foreach bterm [$out_net getBTerms] {
            error "scan chain $chain: a chain buffer drives port [$bterm getName]"
        }
        odb::dbInst_destroy $buffer
        if {![llength [$out_net getITerms]]} {
            odb::dbNet_destroy $out_net
        }
        incr removed
    }

    # New stitching
    set net $head
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set tail [tail_pin $out_port]
    $tail disconnect
    $tail connect $net
    set leaves_after 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        if {[leaf_of [lindex $order $i]] ne [leaf_of [lindex $order $i-1]]} {
            incr leaves_after
        }
    }
    incr before_total $leaves_before
    incr after_total $leaves_after
    incr changed
    utl::info FLW 918 "scan chain $chain: [llength $order] flops on [dict size $groups] leaf nets, neighbours on different leaves $leaves_before before, $leaves_after after"
}
utl::info FLW 919 "$changed chains in leaf order: neighbours on different leaves $before_total before, $after_total after; $removed chain buffers removed"
