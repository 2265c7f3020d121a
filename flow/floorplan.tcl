# evpn_engine floorplan: SRAM regions, sensor and its keep-outs, M7 band, pins by side

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [evpn::microns [$core xMin]]
set core_right [evpn::microns [$core xMax]]
set core_bottom [evpn::microns [$core yMin]]
set core_top [evpn::microns [$core yMax]]
set die_width [evpn::microns [$die dx]]
set die_height [evpn::microns [$die dy]]

# Table SRAM regions
# MAC ways 0 and 1 and ARP way 0 go west, the other ways east. Columns are numbered from the band outwards, and a
# region fills its slots column by column, top tier first, so that the three parts of a way stay together. The
# bottom slot of the west inner column is kept for the notice SRAMs.
set way_parts [dict create]
foreach entry [evpn::table_macros] {
    lassign $entry inst table way part
    dict set way_parts [list $table $way] $part $inst
}
set west_ways {}
set east_ways {}
foreach key [lsort -index 1 -integer [dict keys $way_parts]] {
    lassign $key table way
    if {[dict size [dict get $way_parts $key]] != 3} {
        error "way $key has [dict size [dict get $way_parts $key]] SRAM parts instead of 3"
    }
    if {($table eq "mac" && $way < 2) || ($table eq "arp" && $way == 0)} {
        lappend west_ways $key
    } else {
        lappend east_ways $key
    }
}
set west_ways [concat [lsearch -all -inline -index 0 $west_ways mac] [lsearch -all -inline -index 0 $west_ways arp]]
set east_ways [concat [lsearch -all -inline -index 0 $east_ways mac] [lsearch -all -inline -index 0 $east_ways arp]]

set west_slots [expr {3 * [llength $west_ways] + 1}]
set east_slots [expr {3 * [llength $east_ways]}]
set columns [expr {max(($west_slots + 1) / 2, ($east_slots + 1) / 2)}]

set table_master [[ord::get_db] findMaster fakeram7_2048x39]
set macro_width [evpn::microns [$table_master getWidth]]
set macro_height [evpn::microns [$table_master getHeight]]
set column_gap 3.0
set region_width [expr {$columns * $macro_width + ($columns - 1) * $column_gap}]
set west_inner_edge [expr {$core_left + $region_width}]
set east_inner_edge [expr {$core_right - $region_width}]
set band_width [expr {$east_inner_edge - $west_inner_edge}]
set channel_bottom [expr {$core_bottom + $macro_height}]
set channel_top [expr {$core_top - $macro_height}]
utl::info FLW 901 "SRAM regions: $columns columns a side, band [format %.1f $band_width] um, channel [format %.1f [expr {$channel_top - $channel_bottom}]] um"

# The regions must stay outside the M7 band, which is the middle third of the die width.
if {$west_inner_edge > $die_width / 3 || $east_inner_edge < 2 * $die_width / 3 || $channel_top - $channel_bottom < 10.0} {
    error "outline [format %.1f $die_width] x [format %.1f $die_height] um is too small for $columns columns of table SRAMs"
}

proc slot_location {side column tier} {
    upvar columns columns macro_width macro_width column_gap column_gap core_left core_left core_right core_right
    upvar core_bottom core_bottom core_top core_top macro_height macro_height
    if {$side eq "west"} {
        set x [expr {$core_left + ($columns - 1 - $column) * ($macro_width + $column_gap)}]
    } else {
        set x [expr {$core_right - ($columns - $column) * $macro_width - ($columns - 1 - $column) * $column_gap}]
    }
    # place_macro puts the pins on the M4 tracks, which can lift a top-tier macro past the core by up to a track.
    set y [expr {$tier eq "top" ? $core_top - $macro_height - 0.048 : $core_bottom}]
    return [list $x $y]
}

foreach side {west east} ways [list $west_ways $east_ways] {
    set slots {}
    for {set column 0} {$column < $columns} {incr column} {
        foreach tier {top bottom} {
            if {$side eq "west" && $column == 0 && $tier eq "bottom"} continue
            lappend slots [list $column $tier]
        }
    }
    set orientation [expr {$side eq "west" ? "MY" : "R0"}]
    set index 0
    foreach key $ways {
        foreach part {0 1 2} {
            set inst [dict get $way_parts $key $part]
            lassign [lindex $slots $index] column tier
            place_macro -macro_name [$inst getName] -location [slot_location $side $column $tier] -orientation $orientation
            incr index
        }
    }
}

# Notice SRAMs
# Both halves stand in the free slot at the bottom of the west inner column, outside the M7 band, facing it.
set notice_y $core_bottom
foreach entry [evpn::notice_macros] {
    lassign $entry inst half
    set width [evpn::microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [list [expr {$west_inner_edge - $width}] $notice_y] -orientation MY
    set notice_y [expr {$notice_y + [evpn::microns [[$inst getMaster] getHeight]] + $column_gap}]
}

foreach inst [concat [lmap entry [evpn::table_macros] { lindex $entry 0 }] [lmap entry [evpn::notice_macros] { lindex $entry 0 }]] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] leaves the core after placement"
    }
}

# Sensor
# Its centre is 20 um west of the die centre, which keeps the VDDA run from the bump short, and its pins face west.
set sensor [evpn::sensor]
set sensor_width [evpn::microns [[$sensor getMaster] getWidth]]
set sensor_height [evpn::microns [[$sensor getMaster] getHeight]]
set sensor_x [expr {$die_width / 2 - $::evpn::sensor_offset_west - $sensor_width / 2}]
set sensor_y [expr {$die_height / 2 - $sensor_height / 2}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0

# Sensor keep-outs
# The hard halo keeps rows, and so cells, out. Routing is blocked on M1 to M4 over the sensor and its halo, except
# for a corridor on M4 in front of its pins, and V4 is blocked over them but for the supply pins.
set halo [evpn::dbu $::evpn::sensor_halo]
odb::dbBox_create $sensor $halo $halo $halo $halo
lassign [evpn::sensor_keepout] keep_x1 keep_y1 keep_x2 keep_y2

# The grid leaves out the M1 rail of the row just above the keep-out where it crosses the blockage, and a cell
# placed there has no supply. The placement blockage therefore takes one more row (0.27 um) above and below.
set row_height [evpn::dbu 0.27]
odb::dbBlockage_create $block $keep_x1 [expr {$keep_y1 - $row_height}] $keep_x2 [expr {$keep_y2 + $row_height}]
foreach layer_name {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $keep_x1 $keep_y1 $keep_x2 $keep_y2
}
lassign [evpn::sensor_pin_box] pin_x1 pin_y1 pin_x2 pin_y2
set corridor_margin [evpn::dbu 0.5]
set corridor_y1 [expr {$pin_y1 - $corridor_margin}]
set corridor_y2 [expr {$pin_y2 + $corridor_margin}]
set m4 [$tech findLayer M4]
if {$corridor_y1 > $keep_y1} {
    odb::dbObstruction_create $block $m4 $keep_x1 $keep_y1 $keep_x2 $corridor_y1
}
if {$corridor_y2 < $keep_y2} {
    odb::dbObstruction_create $block $m4 $keep_x1 $corridor_y2 $keep_x2 $keep_y2
}
odb::dbObstruction_create $block $m4 $pin_x2 [expr {max($corridor_y1, $keep_y1)}] $keep_x2 [expr {min($corridor_y2, $keep_y2)}]

# V4 is blocked over the keep-out too, but over the sensor's own pins. M1 to M3 are blocked, so M4 in the corridor
# can then be reached only along its tracks from the halo's west edge, and a track there leads nowhere but to a
# sensor pin. With V4 open, other nets ran along M4 into the corridor and left it up through V4 (run f08: 39 M4
# shapes and 20 V4 cuts of 18 nets). With V4 closed over the signal pins too, the router still dropped onto them
# from M5 through the blockage (run f11: 11 V4 cut shorts), so each signal pin gets an opening 0.12 um tall around
# its centre, which keeps a cut on the pin 0.048 um from the blockage above and below (V4 spacing 0.034 um). In run
# f13 that opening ended at the pin's east end, and the router put the cut flush with that end: 2 cut spacing
# markers, each 0.008 um wide, between the cut and the blockage. The opening now reaches 0.048 um beyond both ends
# of the pin as well. M4 east of the pins stays blocked, and west of them it is the pins' own corridor.
set v4 [$tech findLayer V4]
set v4_open {}
set signal_half [evpn::dbu 0.06]
set signal_end [evpn::dbu 0.048]
foreach iterm [$sensor getITerms] {
    set rect [$iterm getBBox]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend v4_open [list [[$sensor getBBox] xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        lappend v4_open [list [expr {max([$rect xMin] - $signal_end, $keep_x1)}] [expr {$centre - $signal_half}] \
                              [expr {min([$rect xMax] + $signal_end, $keep_x2)}] \
                              [expr {$centre + $signal_half}]]
    }
}
utl::info FLW 915 "V4 blockage over the sensor keep-out opened over [llength $v4_open] pins"
set v4_y $keep_y1
foreach open_box [lsort -integer -index 1 $v4_open] {
    lassign $open_box open_x1 open_y1 open_x2 open_y2
    if {$open_y1 < $v4_y || $open_y2 > $keep_y2} {
        error "sensor pin openings overlap or leave the keep-out"
    }
    if {$open_y1 > $v4_y} {
        odb::dbObstruction_create $block $v4 $keep_x1 $v4_y $keep_x2 $open_y1
    }
    odb::dbObstruction_create $block $v4 $keep_x1 $open_y1 $open_x1 $open_y2
    odb::dbObstruction_create $block $v4 $open_x2 $open_y1 $keep_x2 $open_y2
    set v4_y $open_y2
}
if {$v4_y < $keep_y2} {
    odb::dbObstruction_create $block $v4 $keep_x1 $v4_y $keep_x2 $keep_y2
}

# M7 band
# The middle third of M7 carries the chip's buses over the block, so neither our signals nor our grid use it.
lassign [evpn::m7_band] band_x1 band_y1 band_x2 band_y2
odb::dbObstruction_create $block [$tech findLayer M7] $band_x1 $band_y1 $band_x2 $band_y2

# Pins by side
# Each side takes its interfaces in the order given, bit 0 first, spread evenly over a span of its edge.
# An empty name leaves a gap between interfaces.
proc side_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        if {$pattern eq ""} {
            lappend names ""
            continue
        }
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [evpn::plain_name $bterm]
            if {$name eq $pattern || ([string first * $pattern] >= 0 && [string match $pattern $name])} {
                regexp {\[(\d+)\]$} $name -> bit
                lappend group [list $name [expr {[info exists bit] ? $bit : 0}]]
                unset -nocomplain bit
            }
        }
        if {![llength $group]} {
            error "no port matches $pattern"
        }
        foreach entry [lsort -integer -index 1 [lsort -index 0 $group]] {
            lappend names [lindex $entry 0]
        }
    }
    return $names
}

proc place_side {side names layers from to} {
    upvar die_width die_width die_height die_height
    set tech [[ord::get_db] getTech]
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    set index 0
    foreach name $names {
        if {$name ne ""} {
            set layer [lindex $layers [expr {$index % [llength $layers]}]]
            set width [evpn::microns [[$tech findLayer $layer] getWidth]]
            switch $side {
                west { set location [list 0 $position]; set size [list 0.5 $width] }
                east { set location [list $die_width $position]; set size [list 0.5 $width] }
                south { set location [list $position 0]; set size [list $width 0.5] }
                north { set location [list $position $die_height]; set size [list $width 0.5] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
            incr index
        }
        set position [expr {$position + $step}]
    }
}

set channel_middle [expr {($channel_bottom + $channel_top) / 2}]

set requests [side_ports {mac_req_valid mac_req_vni* mac_req_mac* mac_req_src mac_req_tep* "" arp_req_valid arp_req_vni* arp_req_ip*}]
set request_span [expr {0.192 * [llength $requests] / 2}]
place_side west $requests {M4 M6} [expr {$channel_middle - $request_span}] [expr {$channel_middle + $request_span}]

set answers [side_ports {mac_rsp_valid mac_rsp_hit mac_rsp_remote mac_rsp_dest* mac_rsp_err "" arp_rsp_valid arp_rsp_hit arp_rsp_mac* arp_rsp_err}]
set answer_span [expr {0.192 * [llength $answers] / 2}]
place_side east $answers {M4 M6} [expr {$channel_middle - $answer_span}] [expr {$channel_middle + $answer_span}]

# The notice port sits under the notice SRAMs' side of the band, the AXI port under the register logic.
set south [side_ports {ntf_valid ntf_ready ntf_data* "" sensor_clk sensor_rst_n sensor_trip "" axi_clk axi_rst_n "" \
                       axi_awvalid axi_awready axi_awaddr* axi_wvalid axi_wready axi_wdata* axi_wstrb* \
                       axi_bvalid axi_bready axi_bresp* axi_arvalid axi_arready axi_araddr* \
                       axi_rvalid axi_rready axi_rdata* axi_rresp*}]
place_side south $south {M5} [expr {$west_inner_edge + 2}] [expr {$east_inner_edge - 2}]

# Chains are cut into strips across the band from west to east, so their ports follow in the same order, with
# the core clock and reset at the centre of the edge.
set scan {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == 8} {
        lappend scan "" rst_n clk scan_en ""
    }
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north [side_ports $scan]
set clk_index [lsearch -exact $north clk]
set north_span [expr {2 * max($die_width / 2 - $west_inner_edge - 2, 1.0)}]
set north_step [expr {$north_span / [llength $north]}]
set north_from [expr {$die_width / 2 - ($clk_index + 0.5) * $north_step}]
place_side north $north {M5} $north_from [expr {$north_from + $north_span}]
