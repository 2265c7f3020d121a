# Clock tree completion and repair

source [file join [file dirname [info script]] cts_tree.tcl]

# A trial only: the chains in clock leaf order before the hold repair
if {[info exists ::env(SCAN_LEAF_ORDER)] && $::env(SCAN_LEAF_ORDER)} {
    source [file join [file dirname [info script]] scan_leaf_order.tcl]
}

# Repair at both corners, with the flow's hold margin
repair_timing_helper
detailed_placement
global_connect
