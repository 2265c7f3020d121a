# Floorplan and scan targets of evpn_engine, held against a placed or routed database and the flow settings
# Run through the flow's environment: make check-floorplan [PLACED_ODB=...] [CHECK_CASE=tests/cases/...]

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    utl::info FLW 920 "Applying case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed figure} {
    upvar failures failures
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $figure]
    } else {
        puts [format "FAIL  %-22s %s" $name $figure]
        incr failures
    }
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Layer and box of each shape of a special wire, vias opened up into their layers
proc shapes_of {sbox} {
    if {![$sbox isVia]} {
        return [list [$sbox getTechLayer] [box_of $sbox]]
    }
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    lassign [$sbox getViaXY] x y
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [$box getTechLayer] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                                 [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $shapes
}

# Layer and box of each shape of a routed signal wire, vias opened up into their layers
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend shapes [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                lappend shapes [$box getTechLayer] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                                         [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        }
    }
    foreach object [list $paths $path $path_shape] {
        rename $object ""
    }
    return $shapes
}

# Common part of two boxes
proc clipped {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

# Area still uncovered by a list of boxes, as a list of boxes (cut along both axes)
proc uncovered {target covers} {
    set pieces [list $target]
    foreach cover $covers {
        lassign $cover cx1 cy1 cx2 cy2
        set next {}
        foreach piece $pieces {
            if {![overlaps $piece $cover]} {
                lappend next $piece
                continue
            }
            lassign $piece px1 py1 px2 py2
            if {$py1 < $cy1} { lappend next [list $px1 $py1 $px2 $cy1] }
            if {$cy2 < $py2} { lappend next [list $px1 $cy2 $px2 $py2] }
            set my1 [expr {max($py1, $cy1)}]
            set my2 [expr {min($py2, $cy2)}]
            if {$px1 < $cx1} { lappend next [list $px1 $my1 $cx1 $my2] }
            if {$cx2 < $px2} { lappend next [list $cx2 $my1 $px2 $my2] }
        }
        set pieces $next
    }
    return $pieces
}

# Standard cells and macros
set cell_area 0
set cells 0
set slvt_cells 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match {FILL*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match {TAPCELL*} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}

# Utilization: cells, taps and macros over the core
# Filler and decap cells are left out, since the final database is full of them.
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of the core (target %s +- %s)" $utilization $target $tolerance]

set aspect [expr {double([$die dx]) / [$die dy]}]
result aspect [expr {$aspect >= 1.0 && $aspect <= 1.3}] \
    [format "width/height %.3f (%.1f x %.1f um)" $aspect [evpn::microns [$die dx]] [evpn::microns [$die dy]]]

set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 0}]
result slvt_share [expr {$slvt_share <= 25.0}] [format "%.1f%% of %d cells (at most 25%%)" $slvt_share $cells]

# Sensor position and keep-outs
set sensor [evpn::sensor]
set sensor_box [$sensor getBBox]
set sensor_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0}]
set sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0}]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set offset [evpn::microns [expr {hypot($sensor_x - $die_x, $sensor_y - $die_y)}]]
result sensor_centre [expr {$offset <= 25.0}] [format "%.1f um from the die centre (at most 25)" $offset]

set pins_west [expr {[$sensor getOrient] eq "R0"}]
foreach iterm [$sensor getITerms] {
    set box [$iterm getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 >= $sensor_x} {
        set pins_west 0
    }
}
result sensor_pins_west $pins_west "orientation [$sensor getOrient]"

set keepout [evpn::sensor_keepout]
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    if {[overlaps [box_of [$inst getBBox]] $keepout]} {
        lappend intruders [evpn::plain_name $inst]
    }
}
result sensor_halo [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $::evpn::sensor_halo um of the sensor [lrange $intruders 0 4]"

# Routing over the keep-out is blocked on M1 to M4, M4 except the corridor to the pins
lassign [evpn::sensor_pin_box] pin_x1 pin_y1 pin_x2 pin_y2
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set corridor [list $keep_x1 [expr {$pin_y1 - [evpn::dbu 0.5]}] $pin_x2 [expr {$pin_y2 + [evpn::dbu 0.5]}]]
set open_area 0
foreach layer_name {M1 M2 M3 M4} {
    set covers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend covers [box_of $box]
        }
    }
    if {$layer_name eq "M4"} {
        lappend covers $corridor
    }
    foreach piece [uncovered $keepout $covers] {
        lassign $piece x1 y1 x2 y2
        set open_area [expr {$open_area + [evpn::microns [expr {$x2 - $x1}]] * [evpn::microns [expr {$y2 - $y1}]]}]
    }
}
result keepout_blockage [expr {$open_area < 0.001}] [format "%.3f um2 of the keep-out left open on M1 to M4" $open_area]

set supply_over 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            foreach {layer rect} [shapes_of $sbox] {
                if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 4} continue
                if {[overlaps $rect $keepout] && [llength [uncovered $rect [list $corridor]]]} {
                    incr supply_over
                }
            }
        }
    }
}

# Only the sensor's own nets may cross the halo, and only inside the corridor to its pins
set sensor_nets {}
foreach iterm [$sensor getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set sensor_nets $net 1
    }
}
set routed_nets 0
set signal_over 0
set nets_over {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    incr routed_nets
    set exempt [dict exists $sensor_nets $net]
    foreach {layer rect} [wire_shapes $wire] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 4 || ![overlaps $rect $keepout]} continue
        if {$exempt && ![llength [uncovered [clipped $rect $keepout] [list $corridor]]]} continue
        incr signal_over
        if {[evpn::plain_name $net] ni $nets_over} {
            lappend nets_over [evpn::plain_name $net]
        }
    }
}
result keepout_wires [expr {$supply_over == 0 && $signal_over == 0}] \
    "$supply_over supply and $signal_over signal shapes on M1 to M4 over the keep-out outside the pin corridor, $routed_nets routed signal nets [join [lrange $nets_over 0 3]]"

# SRAMs: clearance to the sensor, orientation towards the centre, regions and the M7 band
set sensor_rect [box_of $sensor_box]
set closest 1e9
set misoriented {}
set misplaced {}
lassign [evpn::m7_band] band_x1 band_y1 band_x2 band_y2
foreach inst [$block getInsts] {
    if {![$inst isBlock] || $inst eq $sensor} continue
    set box [$inst getBBox]
    lassign [box_of $box] x1 y1 x2 y2
    lassign $sensor_rect sx1 sy1 sx2 sy2
    set dx [expr {max(0, max($sx1 - $x2, $x1 - $sx2))}]
    set dy [expr {max(0, max($sy1 - $y2, $y1 - $sy2))}]
    set closest [expr {min($closest, [evpn::microns [expr {hypot($dx, $dy)}]])}]
    set west [expr {($x1 + $x2) / 2.0 < $die_x}]
    if {[$inst getOrient] ne [expr {$west ? "MY" : "R0"}]} {
        lappend misoriented "[evpn::plain_name $inst] [$inst getOrient]"
    }
    if {$x2 > $band_x1 && $x1 < $band_x2} {
        lappend misplaced "[evpn::plain_name $inst] in the M7 band"
    }
}
foreach entry [evpn::table_macros] {
    lassign $entry inst table way part
    set west [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 < $die_x}]
    set expected_west [expr {($table eq "mac" && $way < 2) || ($table eq "arp" && $way == 0)}]
    if {$west != $expected_west} {
        lappend misplaced "[evpn::plain_name $inst] in the wrong region"
    }
}
foreach entry [evpn::notice_macros] {
    set inst [lindex $entry 0]
    if {[[$inst getBBox] xMax] > $die_x} {
        lappend misplaced "[evpn::plain_name $inst] outside the west region"
    }
}
result sram_clearance [expr {$closest >= $::evpn::sram_clearance}] [format "nearest SRAM %.1f um from the sensor (at least 15)" $closest]
result sram_orientation [expr {![llength $misoriented]}] "[llength $misoriented] SRAMs not facing the centre [lrange $misoriented 0 3]"
result sram_regions [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 3]"

# M7 band
set band_open [uncovered [evpn::m7_band] [lmap obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne "M7"} continue
    box_of [$obstruction getBBox]
}]]
set band_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7" && [overlaps [box_of $sbox] [evpn::m7_band]]} {
                incr band_shapes
            }
        }
    }
}
set band_signals 0
set nets_inside {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    foreach {layer rect} [wire_shapes $wire] {
        if {[$layer getName] eq "M7" && [overlaps $rect [evpn::m7_band]]} {
            incr band_signals
            if {[evpn::plain_name $net] ni $nets_inside} {
                lappend nets_inside [evpn::plain_name $net]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7" && [overlaps [box_of $box] [evpn::m7_band]]} {
                incr band_signals
                lappend nets_inside [evpn::plain_name $bterm]
            }
        }
    }
}
result m7_band [expr {![llength $band_open] && $band_shapes == 0 && $band_signals == 0}] \
    [format "M7 x %.1f to %.1f um: %d pieces unblocked, %d grid and %d signal shapes inside %s" \
        [evpn::microns $band_x1] [evpn::microns $band_x2] [llength $band_open] $band_shapes $band_signals [join [lrange $nets_inside 0 3]]]

# Pins by side
set sides {
    west {mac_req_* arp_req_*}
    east {mac_rsp_* arp_rsp_*}
    south {axi_* ntf_* sensor_trip sensor_clk sensor_rst_n}
    north {clk rst_n scan_en scan_in* scan_out*}
}
set wrong {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [evpn::plain_name $bterm]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set pins [$bterm getBPins]
    if {$expected eq "" || ![llength $pins]} {
        lappend wrong "$name unplaced or unassigned"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    switch $expected {
        west { set on_side [expr {[$box xMin] == [$die xMin]}] }
        east { set on_side [expr {[$box xMax] == [$die xMax]}] }
        south { set on_side [expr {[$box yMin] == [$die yMin]}] }
        north { set on_side [expr {[$box yMax] == [$die yMax]}] }
    }
    if {!$on_side || $layer > 7} {
        lappend wrong "$name not on the $expected edge below M8"
    }
}
result pin_sides [expr {![llength $wrong]}] "$signal_ports signal ports, [llength $wrong] wrong [lrange $wrong 0 3]"

# Routing layers
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set upper_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        incr upper_signal
    }
}
result routing_layers [expr {$min_layer eq "M2" && $max_layer eq "M7" && $upper_signal == 0}] \
    "signals $min_layer to $max_layer, $upper_signal special wires on signal nets"

# Scan chains
# Each chain is traced from its input port through SI and QN, across any buffers or delay cells (HB*) that repair
# added, to its output port. Chains 0 to 13 run on clk, 14 on axi_clk, 15 on sensor_clk.
proc buffer_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {([string match BUF* $master] || [string match HB* $master]) && [[$iterm getMTerm] getName] eq "A"} {
        return [[$inst findITerm Y] getNet]
    }
    return ""
}

proc chain_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || $current eq ""} continue
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [evpn::plain_name $bterm]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend found $iterm
            } else {
                set next [buffer_output $iterm]
                if {$next ne ""} {
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

set chain_domains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend chain_domains [expr {$chain < 14 ? "clk" : ($chain == 14 ? "axi_clk" : "sensor_clk")}]
}
set chained [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set domain [lindex $chain_domains $chain]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set ended 0
    while {1} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            lappend chain_faults "chain $chain forks or ends after $length flops ([llength $sinks] scan sinks)"
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *BTerm* $sink]} {
            if {[evpn::plain_name $sink] ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends on [evpn::plain_name $sink]"
            }
            set ended 1
            break
        }
        set inst [$sink getInst]
        if {[dict exists $chained $inst]} {
            lappend chain_faults "chain $chain loops at [evpn::plain_name $inst]"
            break
        }
        dict set chained $inst $chain
        incr length
        set clock [evpn::clock_port [$inst findITerm CLK]]
        if {$clock ne $domain} {
            lappend chain_faults "chain $chain ($domain) holds [evpn::plain_name $inst] on '$clock'"
        }
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
}
set loose 0
set excluded_in 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && ![dict exists $chained $inst]} {
        incr loose
    }
    if {[string match SDFH* $master_name] && [evpn::scan_excluded [evpn::plain_name $inst]]} {
        incr excluded_in
    }
}
if {$loose} { lappend chain_faults "$loose scan flops in no chain" }
if {$excluded_in} { lappend chain_faults "$excluded_in synchronizer flops swapped to scan" }
set core_lengths [lrange $lengths 0 13]
result scan_chains [expr {![llength $chain_faults]}] \
    "[dict size $chained] flops, lengths $lengths [lrange $chain_faults 0 3]"
result scan_balance [expr {[tcl::mathfunc::min {*}$core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
    "clk chains [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
