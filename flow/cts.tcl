# Clock tree completion and repair

source [file join [file dirname [info script]] cts_tree.tcl]

# Repair at both corners, with the flow's hold margin
repair_timing_helper
detailed_placement
global_connect
