# Last repairs on the routed database, routed incrementally
#
# The ECO round (flow/eco.tcl) routes the whole block again, and its own route moves the figures it repaired: in f15
# its second round ended at -15.4 ps of setup at SS (4 endpoints of u_update_engine.mac_eng_write_data), 2 slew pins
# at SS (367.2 ps at _51617_/A) and one router marker (Metal Spacing on M3 between net _07354_ and the routing
# blockage over the sensor's halo, at (189.43, 177.52) um). This stage repairs what is left against the ECO variant's
# own extraction and keeps every other wire:
# - setup by threshold-voltage swaps only, which keep each cell's footprint and pins, so no wire changes, made before
#   the incremental global route opens;
# - slew by a buffer halfway along each net over the limit, whose two halves are routed again;
# - hold by buffers, only where the swaps or the buffers left a miss below ECO_HOLD_MARGIN;
# - each router marker of the round by routing its nets again, in the held route inside their pins' bounding box
#   and outside the sensor keep-out on M1 to M4 (ECO_MARKER_ROUTE = 1), or not at all (= 0).
# Unchanged cells stay locked while the new ones are legalized, and the router keeps every routed net.
# Any marker left on a changed net stops the stage.
#
# The repairs end by writing 5_10_final_route_in.odb, with the changed nets' wires removed and their guides made, and
# the list of those nets, 5_10_final_changed_nets. By default (ECO_FINAL_ROUTER = held) the stage stops there and
# flow/eco_final_route.py routes the changed nets with every other wire held as fixed shapes. With ECO_FINAL_ROUTER =
# router the router runs here on the whole database instead, in attempts: the router rips up kept wires beside the
# changed nets and can stop with DRT-1231 (a pin without an access point) on a net that the repairs did not touch
# (f15 and f16's first trial: u_update_engine.found_entry[40]$_DFFE_PP_/D, in the third iteration, after about 700
# markers in the first). The stage then writes the nets of those pins, with those of earlier attempts, to
# 5_10_final_retry_nets.N and stops; the next attempt (ECO_FINAL_ATTEMPT = N) loads 5_10_final_route_in.odb,
# removes those nets' wires as well, so that the router computes their pins' access, and routes again.
#
# Run through the flow's environment by 'make eco-final', which copies the ECO variant's 6_1_fill.odb and .sdc into
# the final variant as 5_10_final_in.*; ECO_SPEF_SLOW and ECO_SPEF_FAST name the ECO variant's extraction and
# ECO_MARKERS its router report.

source $::env(SCRIPTS_DIR)/load.tcl
set attempt [expr {[info exists ::env(ECO_FINAL_ATTEMPT)] ? $::env(ECO_FINAL_ATTEMPT) : 0}]
load_design [expr {$attempt ? "5_10_final_route_in.odb" : "5_10_final_in.odb"}] 5_10_final_in.sdc
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rows.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
    if {![file exists $::env($variable)]} {
        error "$variable: $::env($variable) does not exist"
    }
    read_spef -corner $corner $::env($variable)
}

proc final_figures {label} {
    utl::info FLW 950 [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, slew violations %d" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
}

# A cell's master without its threshold-voltage suffix: R, L and SL versions of a cell share footprint and pins.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t} footprint
    return $footprint
}

# Pins of every net: instance, footprint, pin and place
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [footprint [[$inst getMaster] getName]] [[$iterm getMTerm] getName] \
                               [[$inst getBBox] xMin] [[$inst getBBox] yMin] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# Markers of a router report: {type layer x y nets}
proc read_markers {file} {
    set markers {}
    set channel [open $file]
    set type ""
    set nets {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets [lmap {match net} [regexp -all -inline {net:(\S+)} $sources] {set net}]
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> \
                       x1 y1 x2 y2 layer]} {
            lappend markers [list $type $layer [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $nets]
        }
    }
    close $channel
    return $markers
}

if {$attempt == 0} {
    final_figures "before"
    report_check_types -max_slew -violators
    if {![file readable $::env(ECO_MARKERS)]} {
        error "ECO_MARKERS: no router report $::env(ECO_MARKERS)"
    }
    set markers [read_markers $::env(ECO_MARKERS)]
    utl::info FLW 951 "[llength $markers] router markers in $::env(ECO_MARKERS)"

    set before [net_pins]
    set footprints_before [dict create]
    foreach inst [$block getInsts] {
        dict set footprints_before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation]]
    }
    # Setup by threshold-voltage swaps, before the incremental global route opens. repair_timing's swaps inside it
    # (f15, f16's first trial) made the incremental global route take the swapped cells' nets for changed ones and
    # remove their wires: 56 nets without a wire, among them clknet_leaf_182_clk_regs, for 7 nets whose pins changed.
    # Each step takes the worst path and swaps to SLVT its cell of the largest stage delay that is not SLVT yet and
    # whose output keeps FINAL_SWAP_HOLD_FLOOR of hold slack, so that the faster cell cannot make a hold miss. The
    # swap keeps the footprint, the pins and the parasitics; the timing is updated after each.
    set floor [expr {([info exists ::env(FINAL_SWAP_HOLD_FLOOR)] ? $::env(FINAL_SWAP_HOLD_FLOOR) : 20) * 1e-12}]
    set limit [expr {[info exists ::env(FINAL_SWAP_LIMIT)] ? $::env(FINAL_SWAP_LIMIT) : 200}]
    set target [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
    set swaps 0
    while {[sta::worst_slack_cmd max] < $target} {
        if {$swaps >= $limit} {
            utl::warn FLW 957 "setup swaps: limit of $limit swaps reached"
            break
        }
        set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        # The path's pins run from the endpoint back to the clock source; pin properties are in the SDC's time unit.
        set pins [[$path_end path] pins]
        set best ""
        set best_delay -1
        set previous ""
        foreach pin [lreverse $pins] {
            if {[llength [get_property $pin clocks]]} {
                set previous ""
                continue
            }
            if {$previous ne "" && [get_property $pin direction] eq "output" &&
                [get_property $previous direction] eq "input"} {
                set inst [sta::sta_to_db_inst [$pin instance]]
                set master [[$inst getMaster] getName]
                set delay [sta::time_ui_sta [expr {
                    max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) -
                    max([get_property $previous arrival_max_rise], [get_property $previous arrival_max_fall])}]]
                if {[regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem] && ![$inst isBlock] &&
                    ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master] &&
                    [sta::time_ui_sta [get_property $pin slack_min]] >= $floor && $delay > $best_delay &&
                    [get_lib_cells -quiet */${stem}SL] ne "" && [[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
                    set best $inst
                    set best_delay $delay
                    set best_master ${stem}SL
                    set best_old $master
                }
            }
            set previous $pin
        }
        if {$best eq ""} {
            utl::warn FLW 958 [format "setup swaps: no cell left to swap on the worst path, %.1f ps, to %s" \
                [expr {[sta::worst_slack_cmd max] * 1e12}] [get_full_name [lindex $pins 0]]]
            break
        }
        replace_cell [$best getName] $best_master
        incr swaps
        utl::info FLW 959 [format "setup swap %d: %s %s to %s (stage %.1f ps), worst setup now %.1f ps" $swaps \
            [$best getName] $best_old $best_master [expr {$best_delay * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    }
    final_figures "after $swaps setup swaps"

    # The incremental global route tracks the changed nets; without it repair_timing crashed (f15, signal 11).
    remove_fillers
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental

    # Slew: a buffer halfway between the driver and each load over the limit, that load behind it. repair_design cannot
    # serve here: it builds its trees from the global route, and the guides kept in the ECO variant's database are
    # incomplete for some nets, even after a fresh global route (RSZ-0074 on net11922 in f15).
    set report [sta::with_output_to_variable text { report_check_types -max_slew -violators }]
    set buffered 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        set load NULL
        if {$pin ne ""} {
            set load [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        }
        if {$load eq "NULL" || [$load isOutputSignal]} {
            error "slew violation at $name, which is no load pin of the block"
        }
        set net [$load getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "slew violation at $name, on net [$net getName] without a driving cell"
        }
        lassign [$driver getAvgXY] found dx dy
        lassign [$load getAvgXY] found lx ly
        lassign [evpn::nearest_row_point [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}] 0] bx by
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [list $pin] \
            -location [list [evpn::microns $bx] [evpn::microns $by]] -buffer_name "final_slew_buffer_[incr buffered]"
        utl::info FLW 954 [format "slew at %s: buffer at (%.1f, %.1f) um, between the driver %s and the load" $name \
            [evpn::microns $bx] [evpn::microns $by] [[$driver getInst] getName]]
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    final_figures "after repair, routed parasitics where the wires stay"

    # Nets of the markers: their wires go, and the held route routes them inside their pins' bounding box grown by
    # FINAL_BOX_MARGIN on M1 to M6, without M1 to M4 over the sensor keep-out (5_10_final_boxed_nets and
    # 5_10_final_keepout). No cell moves. Tried before, on _07354_ (M3 spacing to the halo's blockage):
    # - f15 and f16 moved the cells of a marker's nets two rows away from it (_83485_, its load under the halo),
    #   which did not clear the marker, since the net's global route kept its M4 run in the global-route cell row
    #   under the halo's edge; and the move changes the moved cell's other nets too: in f17's first run net10673,
    #   whose own wire passed west of the halo, got a new global route across it and a V4 cut in its blockage;
    # - f17's second run, the cells in place and the net's guides widened by one global-route cell: the router put a
    #   V4 cut into the keep-out's blockage at (179.904, 184.224) um, since the guides, made from global-route cells
    #   that the keep-out's edge cuts, cross the keep-out on M4.
    # A probe on the ECO variant with the bounding-box guides (3 um margin) routed _07354_ with no marker.
    # ECO_MARKER_ROUTE = 0 leaves the markers' nets as the ECO round routed them, for sign-off's routing check.
    set marker_nets {}
    if {[info exists ::env(ECO_MARKER_ROUTE)] && !$::env(ECO_MARKER_ROUTE)} {
        foreach marker $markers {
            lassign $marker type layer x y nets
            utl::info FLW 952 [format "%s on %s at (%.3f, %.3f): %s left as routed (ECO_MARKER_ROUTE = 0)" $type \
                $layer $x $y [join $nets]]
        }
        set markers {}
    }
    foreach marker $markers {
        lassign $marker type layer x y nets
        set own {}
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name of the marker at ($x, $y)"
            }
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            lappend own $name
            if {[lsearch -exact $marker_nets $name] < 0} {
                lappend marker_nets $name
            }
        }
        if {![llength $own]} {
            error "$type on $layer at ($x, $y): no routed signal net among [join $nets]"
        }
        utl::info FLW 952 [format "%s on %s at (%.3f, %.3f): %s routed again, inside its bounding box" $type $layer \
            $x $y [join $own]]
    }

    # Cells that exist with the same footprint in the same place are locked during legalization.
    evpn::onto_rows
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $footprints_before $name] &&
            [dict get $footprints_before $name] eq [list [footprint [[$inst getMaster] getName]] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[catch {detailed_placement -max_displacement {20 20}} message]} {
        write_db $::env(RESULTS_DIR)/5_10_final-dpl-failed.odb
        error $message
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Wires of the nets whose pins changed, and of the markers' nets, are removed and routed again; threshold-voltage
    # swaps change no pin.
    set after [net_pins]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] &&
            [lsearch -exact $marker_nets $name] < 0} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    utl::info FLW 953 "$rerouted nets to route again, [llength $marker_nets] of them for markers, [llength [$block getInsts]] cells without fillers against $cells_before before"
    # Guides for the nets to route again; the router keeps the wires of every other net.
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
    write_db $::env(RESULTS_DIR)/5_10_final_route_in.odb
    # The changed nets: those without a wire now that have pins to join
    set channel [open $::env(RESULTS_DIR)/5_10_final_changed_nets w]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            puts $channel [$net getName]
        }
    }
    close $channel
    # The markers' nets, which the held route routes inside their bounding box, and the sensor keep-out in dbu
    set channel [open $::env(RESULTS_DIR)/5_10_final_boxed_nets w]
    foreach name $marker_nets {
        puts $channel $name
    }
    close $channel
    set channel [open $::env(RESULTS_DIR)/5_10_final_keepout w]
    puts $channel [evpn::sensor_keepout]
    close $channel
    # ECO_FINAL_ROUTER = held (the default): flow/eco_final_route.py routes the changed nets with every other wire
    # held; = router: the router runs here on the whole database, in attempts.
    if {![info exists ::env(ECO_FINAL_ROUTER)] || $::env(ECO_FINAL_ROUTER) eq "held"} {
        utl::info FLW 956 "repairs written to 5_10_final_route_in.odb; the changed nets are routed with every other wire held"
        exit 0
    }
} else {
    # A later attempt: the repaired database of the first, and the nets that an earlier attempt's router found
    # without pin access, whose wires go too. Their guides stay in the database.
    set retry_file $::env(RESULTS_DIR)/5_10_final_retry_nets.$attempt
    if {![file readable $retry_file]} {
        error "attempt $attempt: no $retry_file"
    }
    set channel [open $retry_file]
    set retry_nets [split [string trim [read $channel]] \n]
    close $channel
    set rerouted 0
    foreach name $retry_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "attempt $attempt: no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    utl::info FLW 955 "attempt $attempt: wires of [llength $retry_nets] nets without pin access removed ($rerouted had one)"
    set rerouted 1
}

set drc $::env(REPORTS_DIR)/5_10_final_drc.rpt
file delete -force $drc
if {$rerouted > 0} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -verbose 1} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
                                                       $text] {set pin}]]
        if {![llength $pins]} {
            error $message
        }
        # The nets of those pins, with those of earlier attempts, for the next attempt
        set nets [expr {[info exists retry_nets] ? $retry_nets : {}}]
        foreach pin $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "DRT-1231 on $pin, which is no connected pin of the block"
            }
            lappend nets [[$iterm getNet] getName]
        }
        set next $::env(RESULTS_DIR)/5_10_final_retry_nets.[expr {$attempt + 1}]
        set channel [open $next w]
        puts $channel [join [lsort -unique $nets] \n]
        close $channel
        error "attempt $attempt: DRT-1231 on [join $pins], nets written to $next for the next attempt"
    }
}
# The router writes its report only when it ran; an empty one has no marker.
set left [expr {[file exists $drc] ? [read_markers $drc] : {}}]
if {[llength $left]} {
    error "[llength $left] router markers left, in $drc"
}
check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.log
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
estimate_parasitics -global_routing
final_figures "after, global route parasitics"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_10_final_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
