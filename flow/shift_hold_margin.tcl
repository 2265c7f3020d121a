# Hold repair with a margin of its own on the scan shift paths (SHIFT_HOLD_MARGIN, in ps), a trial that the
# signed-off flow does not set (make shift-hold-trial).
#
# Why: f18 read a scan hop between two flops of one clock leaf at +14.3 ps of hold at FF without a buffer, under the
# flow's 15 ps margin, and 2,995 of the 4,953 hold buffers at the clock tree fed scan inputs only. The margin is there
# for the functional paths, which lost up to 20 ps in detailed routing (f11); a scan hop is a short net from one
# flop's QN to the next flop's SI.
#
# How: every repair_timing that repairs hold runs twice. First with the SI setup and hold checks of every scan flop
# disabled (set_disable_timing -from CLK -to SI on the SDFH lib cells; a probe on f18's 4_cts.odb showed that the
# check of one SI pin is then gone from report_checks and is back after unset_disable_timing), at the caller's
# margins, so that the functional paths keep HOLD_SLACK_MARGIN. Then with the checks restored, hold alone at
# SHIFT_HOLD_MARGIN, which repairs the shift paths below it (and any other endpoint still below it). A repair of setup
# alone runs once, unchanged.

if {![info exists ::env(SHIFT_HOLD_MARGIN)] || ![string is double -strict $::env(SHIFT_HOLD_MARGIN)]} {
    error "shift_hold_margin.tcl: SHIFT_HOLD_MARGIN (ps) is not set to a number"
}

if {[info commands ::evpn::repair_timing_flow] eq ""} {
    namespace eval ::evpn {}
    rename ::repair_timing ::evpn::repair_timing_flow

    proc ::repair_timing {args} {
        if {"-setup" in $args && "-hold" ni $args} {
            return [uplevel 1 [list ::evpn::repair_timing_flow {*}$args]]
        }
        set scan_cells [get_lib_cells */SDFH*]
        if {[llength $scan_cells] == 0} {
            error "shift_hold_margin.tcl: no SDFH lib cells loaded"
        }
        puts "shift hold margin: repair with the scan inputs' checks disabled: repair_timing $args"
        set_disable_timing -from CLK -to SI $scan_cells
        set failed [catch {uplevel 1 [list ::evpn::repair_timing_flow {*}$args]} message options]
        unset_disable_timing -from CLK -to SI $scan_cells
        if {$failed} {
            return -options $options $message
        }
        set setup_margin 0
        if {[info exists ::env(SETUP_SLACK_MARGIN)]} {
            set setup_margin $::env(SETUP_SLACK_MARGIN)
        }
        puts "shift hold margin: hold repair with every check at $::env(SHIFT_HOLD_MARGIN) ps"
        ::evpn::repair_timing_flow -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -setup_margin $setup_margin -verbose
    }
}
