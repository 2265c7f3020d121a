# Clock tree completion of a trial: as flow/cts.tcl, with the scan chains stitched again in clock leaf order after
# the tree and before the repair. flow/config.mk takes this hook instead of cts.tcl only when SCAN_LEAF_ORDER is 1.

source [file join [file dirname [info script]] cts_tree.tcl]
source [file join [file dirname [info script]] scan_leaf_order.tcl]

# Repair at both corners, with the flow's hold margin, as in cts.tcl
repair_timing_helper
detailed_placement
global_connect
