# ECO on the routed database: slew, hold and setup repair against sign-off's own extracted parasitics, then an
# incremental route of the nets whose pins changed. Run through the flow's environment by 'make eco', which copies
# the routed base variant's 6_1_fill.odb and .sdc into the ECO variant as 5_9_eco_in.*, and the signoff run's
# parasitics are named by ECO_SPEF_SLOW and ECO_SPEF_FAST. The result is the ECO variant's 6_1_fill.odb and .sdc,
# from which the flow's own final report and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_in.odb 5_9_eco_in.sdc
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rows.tcl]
source [file join [file dirname [info script]] clock_outliers.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The flow's stages bar their cells themselves, and so must this one: without it, f14's round took HB1xp67 delay
# cells as long-wire buffers (9 slew misses up to 612 ps, one capacitance miss) and HB4xp67 as hold buffers.
set_dont_use $::env(DONT_USE_CELLS)
foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
    if {![file exists $::env($variable)]} {
        error "$variable: $::env($variable) does not exist"
    }
    read_spef -corner $corner $::env($variable)
}

proc eco_figures {label} {
    utl::info FLW 920 [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, slew violations %d" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
}

# Pins of every net: instance, master, pin and place, to find the nets whose wires no longer fit
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                               [[$inst getBBox] xMin] [[$inst getBBox] yMin] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

eco_figures "before"
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

set before [net_pins]
# Fillers out; the routed nets keep their guides for the incremental global route.
remove_fillers
global_route -start_incremental
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

evpn::reattach_clock_outliers 50 40

# The hold margin is the ECO's own (ECO_HOLD_MARGIN, in ps): the flow's 15 ps made the f08 trial insert 538
# buffers for 12 endpoints that sign-off had found failing, and every new cell costs the router work.
# Against extracted wires the flow's slew margin would only add buffers, so the ECO takes its own, ECO_SLEW_MARGIN.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0 -verbose
# The whole block is routed again after the repairs, and f15's round lost 27 ps of setup to it (+16.0 ps before the
# round, -11.0 ps at sign-off on u_update_engine.mac_eng_write_data[519]), so setup is repaired with a margin too.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
# Hold last, on the repaired setup paths.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Cells that exist unchanged are locked during legalization, so that only new and resized cells move.
evpn::onto_rows
set fixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
if {[catch {detailed_placement -max_displacement {60 60}} message]} {
    write_db $::env(RESULTS_DIR)/5_9_eco-dpl-failed.odb
    error $message
}
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the nets whose pins changed are removed; global routing then gives them guides again.
set after [net_pins]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 921 "ECO: $rerouted nets changed, [llength [$block getInsts]] cells without fillers against [dict size $masters_before] before"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router's first iterations rip up and route again every net in the block, kept wires or not, and stopped with
# DRT-1231 on pins whose kept wires no longer met an access point (f14: the SE pins of
# u_mac_lookup.eng_result_raw[221] and u_arp_lookup.eng_result_raw[107], and read data pin 22 of an SRAM, one after
# the other). A stopped run leaves its partial routing in the database, and after three such runs the router ended
# with 1,645 markers that no iteration touched. So by default (ECO_REROUTE = all) every wire is removed and the block
# is routed again from a fresh global route, which costs about as long as the first iterations did anyway.
# With ECO_REROUTE = held the round routes only the changed nets, with every other wire held as fixed shapes, as the
# last repairs do (flow/eco_final_route.py, run by 'make eco' after this script with HELD_ROUTE_STEM = 5_9_eco): the
# script writes the database with the changed nets' wires removed and their guides made (5_9_eco_route_in.odb), the
# changed nets (5_9_eco_changed_nets) and the cells that the repairs added, resized or moved (5_9_eco_touched_cells),
# whose kept nets on M1 and M2 over them the held route routes again too, and stops.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$reroute eq "held"} {
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} continue
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend touched $name
        }
    }
    set changed_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        lappend changed_nets $name
    }
    foreach {file items} [list 5_9_eco_touched_cells $touched 5_9_eco_changed_nets $changed_nets] {
        set channel [open $::env(RESULTS_DIR)/$file w]
        puts $channel [join $items "\n"]
        close $channel
    }
    estimate_parasitics -global_routing
    eco_figures "after, global route parasitics"
    orfs_write_db $::env(RESULTS_DIR)/5_9_eco_route_in.odb
    utl::info FLW 924 "ECO: [llength $changed_nets] changed nets and [llength $touched] touched cells written for the held route"
} elseif {$reroute eq "all" && $rerouted > 0} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    set rerouted [llength [$block getNets]]
} elseif {$reroute ne "changed"} {
    error "ECO_REROUTE must be all, changed or held, not $reroute"
}

# With ECO_REROUTE = changed, a router run stopped by DRT-1231 can be followed by another once the wires of the
# named pin's net are removed, at most ECO_ACCESS_RETRIES times (0 by default, since f14's three such runs left the
# routing broken). Any other error stops the stage.
proc evpn_eco_route {drt_args} {
    set block [ord::get_db_block]
    set limit [expr {[info exists ::env(ECO_ACCESS_RETRIES)] ? $::env(ECO_ACCESS_RETRIES) : 0}]
    for {set try 0} {1} {incr try} {
        if {![catch {detailed_route {*}$drt_args} message]} {
            return
        }
        # The error carries only its number; the pin stands in the stage's log, which the flow writes through tee.
        set pin ""
        if {[string match *DRT-1231* $message] && ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
            set log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$::env(LOG_DIR)/5_9_eco.log"}]
            if {[file readable $log]} {
                set f [open $log]
                foreach line [split [read $f] "\n"] {
                    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
                }
                close $f
            }
        }
        if {$try >= $limit || $pin eq ""} {
            error $message
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO: no net on $pin, which the router found without access: $message"
        }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        utl::warn FLW 923 "ECO: $pin has no access point; wires of [$net getName] removed, router run [expr {$try + 2}]"
    }
}

if {$reroute ne "held"} {
    # A round with nothing to repair skips the router.
    if {$rerouted > 0} {
        set drt_args [list -output_drc $::env(REPORTS_DIR)/5_9_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
                          -verbose 1]
        evpn_eco_route $drt_args
        if {[check_antennas]} {
            repair_antennas
            evpn_eco_route $drt_args
        }
    } else {
        utl::info FLW 922 "ECO: nothing to repair, the routing stays as it was"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
    if {![design_is_routed]} {
        error "ECO: the design has unrouted nets"
    }

    # Fill and supplies as in the flow's own fill stage
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    estimate_parasitics -global_routing
    eco_figures "after, global route parasitics"

    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/5_9_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
