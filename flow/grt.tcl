# Repair against global route parasitics

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rows.tcl]

# The flow's own repair is skipped: the long-wire buffers of repair_design land on the SRAM columns and in the
# 3 um gaps between them, beyond the legalizer's default reach of 27 um (DPL-0036, run f07). They go onto the rows
# first, and the legalizer may move a cell up to 200 um.
proc evpn::legalize {} {
    evpn::onto_rows
    if {[catch {detailed_placement -max_displacement {200 200}} message]} {
        write_db $::env(RESULTS_DIR)/5_1_grt-dpl-failed.odb
        error $message
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
evpn::legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
evpn::legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Between the end of hold repair and the end of this stage, legalization (cells moved by up to 48 um) and the
# incremental route took hold at FF from +15.0 to +5.8 ps (run f11), so hold is repaired once more after them.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
global_route -start_incremental
evpn::legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
