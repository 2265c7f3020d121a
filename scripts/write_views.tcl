# Hand-off views of an evpn_engine database, one step (VIEWS_STEP) a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/setup.tcl

set name evpn_engine
set step $::env(VIEWS_STEP)
set odb $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
set work $views/work
file mkdir $work
if {![file exists $odb]} {
    puts "VIEWS FAIL: no database at $odb"
    exit 1
}

# Libraries of each corner
# The SRAMs have one typical view, which serves every corner.
set rams [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib]
set sensor $::env(PROJECT_DIR)/views/tv_sensor
set libraries [dict create \
    slow [list {*}$::env(WC_NLDM_LIB_FILES) {*}$rams ${sensor}_ss.lib] \
    typical [list {*}$::env(TC_NLDM_LIB_FILES) {*}$rams ${sensor}_tt.lib] \
    fast [list {*}$::env(BC_NLDM_LIB_FILES) {*}$rams ${sensor}_ff.lib]]

# Database
# A timing view is written in a session that holds its own corner's libraries alone. With several corners loaded,
# write_timing_model gave the fast view the slow clock-to-output.
source $::env(PLATFORM_TCL)
set corner [expr {$step eq "layout" ? "slow" : $step}]
set action ""
regexp {^(resolve|readback)_(func|shift)_(slow|typical|fast)$} $step -> action mode corner
if {[dict exists $libraries $corner]} {
    foreach library [dict get $libraries $corner] {
        read_liberty $library
    }
}
read_db $odb
set block [ord::get_db_block]

# Routed or placed
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "VIEWS [file tail $odb] is [expr {$routed ? {routed} : {not routed}}]"

# Clock tree
# A trial on the clock tree or global route database can set VIEWS_CLOCK_TREE to 1, so that its constraints are read
# with propagated clocks and the port budgets take reference pins as on the routed block.
set clock_tree $routed
if {[info exists ::env(VIEWS_CLOCK_TREE)] && $::env(VIEWS_CLOCK_TREE) ne ""} {
    set clock_tree $::env(VIEWS_CLOCK_TREE)
}
puts "VIEWS clock tree [expr {$clock_tree ? {built} : {not built}}]"

proc contents {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Parasitics and constraints of a timing session
# The constraints take each port budget's reference pin from at_mean_arrival in the sign-off tool's sdc.tcl, which
# measures the clock arrivals while the SDC is read, so the parasitics are loaded first. Without routing we estimate
# them from placement, which is only good for trying the script out.
proc timing_session {sdc} {
    upvar #0 routed routed clock_tree clock_tree views views name name
    if {$routed} {
        set spef $views/$name.spef
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        sta::set_path_divider /
        report_parasitic_annotation
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
    set ::clock_tree_built $clock_tree
    read_sdc $sdc
    if {$clock_tree} {
        set_propagated_clock [all_clocks]
    }
}

lassign [evpn::m7_band] band_x1 band_y1 band_x2 band_y2
set die [$block getDieArea]

if {$step eq "layout"} {

    # Earlier views
    # Every view and work file is removed first, so that one which cannot be made now leaves no older file behind.
    foreach file [glob -nocomplain $views/$name.* $views/${name}_* $views/tv_sensor* $work/${name}_*] {
        file delete $file
    }

    # GDS
    if {[file exists $::env(VIEWS_GDS)]} {
        file copy $::env(VIEWS_GDS) $views/$name.gds
    } else {
        puts "VIEWS no GDS at $::env(VIEWS_GDS)"
    }

    # Timing view constraints
    # The timing views are written from func.sdc without its driving cells and port loads. write_timing_model counts
    # the clock port's driver and the output ports' set_load into every arc, and the chip adds its own again.
    set source [open $::env(PROJECT_DIR)/constraints/func.sdc]
    set model [open $work/timing_model.sdc w]
    foreach line [split [read -nonewline $source] \n] {
        if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
            puts $model $line
        }
    }
    close $source
    close $model

    # Sensor views
    foreach file {tv_sensor.lef tv_sensor_ss.lib tv_sensor_tt.lib tv_sensor_ff.lib tv_sensor.sv} {
        file copy $::env(PROJECT_DIR)/views/$file $views/$file
    }

    # Netlist
    write_verilog -remove_cells [find_physical_only_masters] $views/$name.v

    # M7 shapes inside the band
    # A wire's via stands at its last point, and the decoder's layer after a via is the one that the path goes on in.
    set layer_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    set point_codes [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set via_codes [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    set decoder [odb::dbWireDecoder]
    set band_shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                if {"M7" in $layers && [$sbox xMax] > $band_x1 && [$sbox xMin] < $band_x2} {
                    lappend band_shapes "[$net getName] grid at x [evpn::microns [$sbox xMin]]"
                }
            }
        }

        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set layer ""
        set x 0
        for {set code [$decoder next]} {$code != $::odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
            if {$code in $layer_codes} {
                set layer [[$decoder getLayer] getName]
            }
            if {$code in $point_codes} {
                set x [lindex [$decoder getPoint] 0]
            }
            if {($code in $point_codes || $code in $via_codes) && $layer eq "M7" && $x > $band_x1 && $x < $band_x2} {
                lappend band_shapes "[$net getName] wire at x [evpn::microns $x]"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M7" && [$box xMax] > $band_x1 && [$box xMin] < $band_x2} {
                    lappend band_shapes "[$bterm getName] pin at x [evpn::microns [$box xMin]]"
                }
            }
        }
    }
    if {[llength $band_shapes]} {
        puts "VIEWS FAIL: [llength $band_shapes] M7 shapes in the band, such as [lrange $band_shapes 0 4]"
        exit 1
    }

    # Abstract
    # write_abstract_lef blocks every layer that the block uses over its whole outline, which would also close the
    # M7 band kept for chip buses. We cut the band out of the M7 obstruction, since the layout has no M7 shape there.
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef
    set lef [open $work/abstract.lef]
    set text [read $lef]
    close $lef
    set outline [format "RECT  %g %g %g %g ;" [evpn::microns [$die xMin]] [evpn::microns [$die yMin]] \
        [evpn::microns [$die xMax]] [evpn::microns [$die yMax]]]
    set west [format "RECT  %g %g %g %g ;" [evpn::microns [$die xMin]] [evpn::microns [$die yMin]] \
        [evpn::microns $band_x1] [evpn::microns [$die yMax]]]
    set east [format "RECT  %g %g %g %g ;" [evpn::microns $band_x2] [evpn::microns [$die yMin]] \
        [evpn::microns [$die xMax]] [evpn::microns [$die yMax]]]
    set cuts [regsub "(\n    LAYER M7 ;\n( +))[string map {. \\.} $outline]\n" $text "\\1$west\n\\2$east\n" text]
    if {$cuts != [regexp -all {\n    LAYER M7 ;\n} $text]} {
        puts "VIEWS FAIL: the abstract's M7 obstruction is not the whole outline, so the band cannot be cut from it"
        exit 1
    }
    set lef [open $views/$name.lef w]
    puts -nonewline $lef $text
    close $lef

    # Parasitics
    # The platform's rules hold one corner, so one SPEF serves every timing view.
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $views/$name.spef
    } else {
        puts "VIEWS no SPEF: the database has no routing"
    }

} elseif {$step in {slow typical fast}} {

    timing_session $work/timing_model.sdc

    # Timing view
    # write_timing_model sets the SDC's derates aside, so the views carry no OCV and the chip adds its own.
    write_timing_model -library_name ${name}_$step -cell_name $name $work/${name}_$step.lib

    # Block's own clock-to-output
    # The check step holds the view's arcs at 10 fF against these arrivals, taken without derates like the view.
    unset_timing_derate
    set_load 10 [all_outputs]
    # Arrivals are taken from each clock apart, since the view's arc of a port belongs to one related clock, and the
    # worst path into a port can come from another clock (axi_rdata: the register read mux takes core registers).
    set arrivals [open $work/${name}_${step}_arrivals.tsv w]
    foreach port [get_ports -filter "direction == output"] {
        foreach clock [all_clocks] {
            set path_end [lindex [find_timing_paths -from $clock -to $port -path_delay max] 0]
            if {$path_end ne "" && [$path_end data_arrival_time] > 0} {
                puts $arrivals [format "%s\t%s\t%.2f" [get_full_name $port] [get_full_name $clock] \
                    [expr {[$path_end data_arrival_time] * 1e12}]]
            }
        }
    }
    close $arrivals

    # Supply pins
    # write_timing_model gives the supply ports as plain inputs, so we turn them into pg_pins at the corner's voltage.
    set channel [open $work/${name}_$step.lib]
    set text [read $channel]
    close $channel
    regexp {\n  nom_voltage +: ([0-9.]+);\n} $text line voltage
    set maps ""
    foreach bterm [$block getBTerms] {
        set supply [$bterm getName]
        set type [$bterm getSigType]
        if {$type ni {POWER GROUND}} continue
        append maps [format "  voltage_map (%s, %s);\n" $supply [expr {$type eq "POWER" ? $voltage : 0}]]
        set plain "    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
        set power "    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : primary_[string tolower $type];\n    }\n"
        if {[string first $plain $text] < 0} {
            puts "VIEWS FAIL: no plain pin $supply in the timing view to make a pg_pin of"
            exit 1
        }
        set text [string map [list $plain $power] $text]
    }
    set text [string map [list $line "$line$maps"] $text]
    set channel [open $views/${name}_$step.lib w]
    puts -nonewline $channel $text
    close $channel

} elseif {$action eq "resolve"} {

    # Mode constraints, budgets resolved
    # The SDC view is what write_sdc gives once at_mean_arrival has chosen the reference pins, so that a timing tool
    # reads it without the sign-off installation. Sign-off loads one corner a session, and the register nearest the
    # mean arrival differs between corners, so each corner gets a view of its own.
    timing_session $::env(PROJECT_DIR)/constraints/$mode.sdc
    write_sdc -no_timestamp $work/${name}_${mode}_${corner}_resolved.sdc
    file copy -force $work/${name}_${mode}_${corner}_resolved.sdc $views/${name}_${mode}_$corner.sdc

} elseif {$action eq "readback"} {

    # SDC view alone
    set view $views/${name}_${mode}_$corner.sdc
    if {![file exists $view]} {
        puts "VIEWS FAIL: no SDC view $view"
        exit 1
    }
    if {[regexp {(?:^|[\n;\[\{])\s*source\s} [contents $view]]} {
        puts "VIEWS FAIL: $view sources another file"
        exit 1
    }
    read_sdc $view
    if {[info commands at_mean_arrival] ne ""} {
        puts "VIEWS FAIL: reading $view defined at_mean_arrival"
        exit 1
    }
    puts "VIEWS [file tail $view] read without source or at_mean_arrival"
    write_sdc -no_timestamp $work/${name}_${mode}_${corner}_readback.sdc

} elseif {$step eq "check"} {

    set failures 0
    proc result {item passed figure} {
        upvar #0 failures failures
        puts [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]
        if {!$passed} {
            incr failures
        }
    }

    # Port delays of a write_sdc file as {port {record ...}}, with the delay lines not understood and the other commands
    # A record holds direction, clock, clock edge, reference pin, min or max, rise or fall and value. A line without
    # -min or -max, or without -rise or -fall, stands for both.
    proc sdc_commands {text} {
        set delays [dict create]
        set unparsed {}
        set others {}
        foreach line [split [string map [list "\\\n" " "] $text] \n] {
            if {![regexp {^set_(input|output)_delay (\S+) (.*)$} $line -> direction value options]} {
                if {![regexp {^\s*(#|$)} $line]} {
                    lappend others $line
                }
                continue
            }
            set clock ""
            set clock_edge rise
            set reference ""
            set port ""
            set sides {}
            set transitions {}
            set understood [string is double -strict $value]
            while {$understood && $options ne ""} {
                if {[regexp {^-clock \[get_clocks \{([^\}]*)\}\]\s*(.*)$} $options -> clock options]} {
                } elseif {[regexp {^-reference_pin \[get_pins \{([^\}]*)\}\]\s*(.*)$} $options -> reference options]} {
                } elseif {[regexp {^\[get_ports \{([^\}]*)\}\]\s*(.*)$} $options -> port options]} {
                } elseif {[regexp {^-clock_fall\M\s*(.*)$} $options -> options]} {
                    set clock_edge fall
                } elseif {[regexp {^-(min|max)\M\s*(.*)$} $options -> side options]} {
                    lappend sides $side
                } elseif {[regexp {^-(rise|fall)\M\s*(.*)$} $options -> transition options]} {
                    lappend transitions $transition
                } elseif {[regexp {^-add_delay\M\s*(.*)$} $options -> options]} {
                } else {
                    set understood 0
                }
            }
            if {!$understood || $port eq ""} {
                lappend unparsed $line
                continue
            }
            foreach side [expr {[llength $sides] ? $sides : {min max}}] {
                foreach transition [expr {[llength $transitions] ? $transitions : {rise fall}}] {
                    dict lappend delays $port [list $direction $clock $clock_edge $reference $side $transition \
                        [format %.4f $value]]
                }
            }
        }
        return [list $delays $unparsed $others]
    }

    proc differing_ports {expected found} {
        set ports {}
        foreach port [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
            set want [expr {[dict exists $expected $port] ? [lsort [dict get $expected $port]] : {}}]
            set have [expr {[dict exists $found $port] ? [lsort [dict get $found $port]] : {}}]
            if {$want ne $have} {
                lappend ports $port
            }
        }
        return $ports
    }

    # Clock-to-output of each output at a load, the later of rise and fall, empty where no clock launches it
    proc clock_to_output {text load} {
        set delays {}
        set group ""
        set output 0
        set clocked 0
        set table ""
        foreach line [split $text \n] {
            if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
                set output 0
            } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
                set output [expr {$group eq "pin" && $direction eq "output"}]
                if {$output} {
                    dict set delays $pin ""
                }
            } elseif {[regexp {^\s*timing\(\)} $line]} {
                set clocked 0
            } elseif {$output && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
                dict set ::related_clock $pin $related
            } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
                set clocked [expr {$type eq "rising_edge"}]
            } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
                set loads {}
            } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> loads]} {
                set loads [lmap value [split $loads ,] {string trim $value}]
            } elseif {$output && $clocked && $table in {cell_rise cell_fall} && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
                set values [split $values ,]
                set delay [lindex $values 0]
                if {[llength $loads] > 1} {
                    set i 0
                    while {$i < [llength $loads] - 2 && [lindex $loads $i+1] < $load} {
                        incr i
                    }
                    lassign [lrange $loads $i $i+1] load1 load2
                    lassign [lrange $values $i $i+1] delay1 delay2
                    set delay [expr {$delay1 + ($delay2 - $delay1) * ($load - $load1) / ($load2 - $load1)}]
                }
                if {[dict get $delays $pin] eq "" || [dict get $delays $pin] < $delay} {
                    dict set delays $pin $delay
                }
            }
        }
        return $delays
    }

    # Views present
    set expected [list $name.gds $name.lef $name.v $name.spef ${name}_slow.lib ${name}_typical.lib ${name}_fast.lib \
        tv_sensor.lef tv_sensor_ss.lib tv_sensor_tt.lib tv_sensor_ff.lib tv_sensor.sv]
    foreach mode {func shift} {
        foreach corner {slow typical fast} {
            lappend expected ${name}_${mode}_$corner.sdc
        }
    }
    set missing {}
    foreach file $expected {
        if {![file exists $views/$file] || [file size $views/$file] == 0} {
            lappend missing $file
        }
    }
    result files [expr {![llength $missing]}] "missing: [join $missing {, }]"

    # Block ports
    set ports {}
    set supplies {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supplies [$bterm getName]
        } else {
            lappend ports [$bterm getName]
        }
    }
    set ports [lsort $ports]
    set supplies [lsort $supplies]

    # Timing views
    set load 10.0
    foreach corner {slow typical fast} {
        set file $views/${name}_$corner.lib
        if {![file exists $file]} continue
        if {[catch {read_liberty $file} message]} {
            result liberty_$corner 0 "OpenSTA cannot read it: $message"
            continue
        }
        set text [contents $file]
        set pins [lsort [lmap {match pin} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $text] {set pin}]]
        set absent [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
        set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
        set power_pins [lsort [lmap {match pin} [regexp -all -inline {\n\s*pg_pin\("([^"]+)"\)} $text] {set pin}]]
        result ports_$corner [expr {![llength $absent] && ![llength $extra] && $power_pins eq $supplies}] \
            "[llength $pins] pins for [llength $ports] ports, absent [lrange $absent 0 4], extra [lrange $extra 0 4], supplies $power_pins"
        set ::related_clock [dict create]
        set clocked($corner) [clock_to_output $text $load]

        # View against the block's own timing, from the clock of each arc
        set arrivals $work/${name}_${corner}_arrivals.tsv
        if {![file exists $arrivals]} {
            result arcs_$corner 0 "no arrivals from the block's own timing"
            continue
        }
        set compared 0
        set timed [dict create]
        set worst 0.0
        set worst_pin ""
        set unmatched {}
        set over {}
        foreach line [split [string trim [contents $arrivals]] \n] {
            lassign [split $line \t] pin clock arrival
            if {[dict exists $::related_clock $pin] && [dict get $::related_clock $pin] ne $clock} continue
            if {![dict exists $clocked($corner) $pin] || [dict get $clocked($corner) $pin] eq ""} {
                lappend unmatched $pin
                continue
            }
            set difference [expr {[dict get $clocked($corner) $pin] - $arrival}]
            if {abs($difference) > 2.0} {
                lappend over [format "%s %+.2f" $pin $difference]
            }
            if {abs($difference) >= abs($worst)} {
                set worst $difference
                set worst_pin $pin
            }
            incr compared
            dict set timed $pin 1
        }
        # An arc of the view with no own arrival from its clock is a miss too
        set untimed {}
        dict for {pin delay} $clocked($corner) {
            if {$delay ne "" && ![dict exists $timed $pin]} {
                lappend untimed $pin
            }
        }
        result arcs_$corner [expr {$compared > 0 && ![llength $unmatched] && ![llength $untimed] && abs($worst) <= 2.0}] \
            [format "%d outputs, view less own timing at %g fF at most %+.2f ps (%s), no arc in the view: %s, no own arrival: %s" \
                $compared $load $worst $worst_pin [lrange $unmatched 0 4] [lrange $untimed 0 4]]
        # Every output over the tolerance, so that a run record can count them
        if {[llength $over]} {
            puts "VIEWS arcs_$corner [llength $over] outputs over 2 ps: [join $over {, }]"
        }
    }
    if {[info exists clocked(slow)] && [info exists clocked(fast)]} {
        set order {}
        set unclocked {}
        dict for {pin slow} $clocked(slow) {
            if {$slow eq ""} {
                lappend unclocked $pin
            } elseif {![dict exists $clocked(fast) $pin] || [dict get $clocked(fast) $pin] eq ""
                      || [dict get $clocked(fast) $pin] >= $slow} {
                lappend order $pin
            }
        }
        set launched [expr {[dict size $clocked(slow)] - [llength $unclocked]}]
        result clock_to_output [expr {$launched > 0 && ![llength $order]}] \
            "$launched outputs, slow not later than fast: [lrange $order 0 4], no clock arc: [lrange $unclocked 0 9]"
        foreach corner {slow typical fast} {
            if {[info exists clocked($corner)] && [dict exists $clocked($corner) mac_rsp_valid]} {
                puts [format "VIEWS clk to mac_rsp_valid at %g fF, %-7s %.1f ps" $load $corner \
                    [dict get $clocked($corner) mac_rsp_valid]]
            }
        }
    }

    # Abstract
    if {[file exists $views/$name.lef]} {
        set text [contents $views/$name.lef]
        set pins [lsort [lmap {match pin} [regexp -all -inline -line {^  PIN (\S+)$} $text] {set pin}]]
        set absent [lmap port [concat $ports $supplies] {expr {$port in $pins ? [continue] : $port}}]
        result lef_ports [expr {![llength $absent] && [llength $pins] == [llength $ports] + [llength $supplies]}] \
            "[llength $pins] pins for [llength $ports] ports and supplies $supplies, absent [lrange $absent 0 4]"
        set size [format "%g BY %g" [evpn::microns [expr {[$die xMax] - [$die xMin]}]] \
            [evpn::microns [expr {[$die yMax] - [$die yMin]}]]]
        result lef_size [regexp "\n  SIZE $size ;" $text] "outline $size um"
        regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions
        set layers {}
        set band_blocked 0
        foreach {match layer rects} [regexp -all -inline {LAYER (\w+) ;\n((?:\s+RECT[^\n]*\n?)+)} $obstructions] {
            lappend layers $layer
            if {$layer ne "M7"} continue
            foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $rects] {
                if {$x2 > [evpn::microns $band_x1] && $x1 < [evpn::microns $band_x2]} {
                    incr band_blocked
                }
            }
        }
        set unblocked [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $layers ? [continue] : $layer}}]
        result lef_obstructions [expr {![llength $unblocked] && $band_blocked == 0}] \
            "layers [join $layers { }], M1 to M7 without: [join $unblocked { }], M7 band rectangles $band_blocked"
    }

    # Netlist
    if {[file exists $views/$name.v]} {
        set text [contents $views/$name.v]
        set physical [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s} $text]
        set sensors [regexp -all -line {^\s*tv_sensor\s} $text]
        set rams [regexp -all -line {^\s*fakeram\w*\s} $text]
        result netlist [expr {[regexp -line "^module $name\\s*\\(" $text] && $physical == 0 && $sensors == 1 && $rams > 0}] \
            "$physical physical-only cells, $sensors sensor, $rams SRAMs"
    }

    # SDC views against the resolved constraints
    # The view's own text is compared as well as its read-back, because OpenSTA keeps one reference pin for a port and
    # clock edge, and a -min line's pin is lost to the -max line's when they differ.
    foreach mode {func shift} {
        foreach corner {slow typical fast} {
            set item sdc_${mode}_$corner
            set view $views/${name}_${mode}_$corner.sdc
            set resolved $work/${name}_${mode}_${corner}_resolved.sdc
            set readback $work/${name}_${mode}_${corner}_readback.sdc
            set absent [lmap file [list $view $resolved $readback] {expr {[file exists $file] ? [continue] : [file tail $file]}}]
            if {[llength $absent]} {
                result $item 0 "not written: [join $absent {, }]"
                continue
            }
            lassign [sdc_commands [contents $resolved]] constraints unparsed others
            set count 0
            dict for {port records} $constraints {
                incr count [llength $records]
            }
            set differing {}
            set port_counts {}
            set command_counts {}
            set commands_differing 0
            foreach {source file} [list text $view "read back" $readback] {
                lassign [sdc_commands [contents $file]] found($source) unparsed_view others_view
                lappend unparsed {*}$unparsed_view
                set ports [differing_ports $constraints $found($source)]
                set changed [lmap line $others {expr {$line in $others_view ? [continue] : $line}}]
                set added [lmap line $others_view {expr {$line in $others ? [continue] : $line}}]
                lappend port_counts "[llength $ports] in the $source"
                lappend command_counts "[expr {[llength $changed] + [llength $added]}] in the $source"
                incr commands_differing [expr {[llength $changed] + [llength $added]}]
                foreach line [lrange [concat $changed $added] 0 2] {
                    puts "VIEWS $item command differs in the $source: $line"
                }
                set differing [lsort -unique [concat $differing $ports]]
            }
            result $item [expr {$count > 0 && ![llength $differing] && !$commands_differing && ![llength $unparsed]}] \
                "$count port delays at [dict size $constraints] ports, [llength $others] other commands,\
                [llength $unparsed] lines not understood, differing commands [join $command_counts { and }],\
                differing ports [join $port_counts { and }]: [join [lrange $differing 0 4] {, }]"
            foreach port [lrange $differing 0 2] {
                foreach {source records} [list resolved $constraints text $found(text) "read back" $found(read back)] {
                    set port_records [expr {[dict exists $records $port] ? [dict get $records $port] : "none"}]
                    puts "VIEWS $item $port, $source: [join $port_records {; }]"
                }
            }
            foreach line [lrange $unparsed 0 2] {
                puts "VIEWS $item not understood: $line"
            }

            # Reference pins by clock
            set references [dict create]
            dict for {port records} $constraints {
                foreach record $records {
                    dict set references [lindex $record 1] [lindex $record 3] 1
                }
            }
            dict for {clock pins} $references {
                set listed [lmap pin [dict keys $pins] {expr {$pin eq "" ? "none" : $pin}}]
                puts "VIEWS $item $clock reference pins: [join $listed {, }]"
            }
        }
    }

    # SDC views against sign-off's constraints
    # Sign-off writes the constraints as its own session of each mode and corner read them (effective.sdc, in ns), on
    # its own extraction. Each view's port delays must equal those, to 0.01 ps.
    set signoff_dir $::env(VIEWS_SIGNOFF)
    foreach mode {func shift} {
        foreach {corner label} {slow SS typical TT fast FF} {
            set item signoff_${mode}_$corner
            set view $views/${name}_${mode}_$corner.sdc
            set signed $signoff_dir/timing/$mode/$label/effective.sdc
            set absent [lmap file [list $view $signed] {expr {[file exists $file] ? [continue] : $file}}]
            if {[llength $absent]} {
                result $item 0 "not found: [join $absent {, }]"
                continue
            }
            foreach {source file scale} [list view $view 1.0 signoff $signed 1000.0] {
                lassign [sdc_commands [contents $file]] records unread_lines
                set port_delays($source) [dict map {port port_records} $records {
                    lmap record $port_records {lreplace $record end end [format %.2f [expr {[lindex $record end] * $scale}]]}
                }]
                set unread($source) [llength $unread_lines]
            }
            set count 0
            dict for {port records} $port_delays(signoff) {
                incr count [llength $records]
            }
            set ports [differing_ports $port_delays(signoff) $port_delays(view)]
            result $item [expr {$count > 0 && ![llength $ports] && !$unread(view) && !$unread(signoff)}] \
                "$count port delays at [dict size $port_delays(signoff)] ports in [file tail [file dirname $signed]],\
                lines not understood $unread(signoff) in sign-off's and $unread(view) in the view, differing ports\
                [llength $ports]: [join [lrange $ports 0 4] {, }]"
            foreach port [lrange $ports 0 2] {
                foreach source {signoff view} {
                    set port_records [expr {[dict exists $port_delays($source) $port] ? [dict get $port_delays($source) $port] : "none"}]
                    puts "VIEWS $item $port, $source: [join $port_records {; }]"
                }
            }
        }
    }

    # Timing view constraints
    set model [contents $work/timing_model.sdc]
    set port_settings [regexp -all -line {^\s*(set_driving_cell|set_load)\M} $model]
    result timing_model_sdc [expr {$port_settings == 0 && [regexp -all {create_clock} $model] == 3}] \
        "[regexp -all {create_clock} $model] clocks, driving cells and port loads $port_settings"

    # Sensor views
    set differing {}
    foreach file {tv_sensor.lef tv_sensor_ss.lib tv_sensor_tt.lib tv_sensor_ff.lib tv_sensor.sv} {
        if {![file exists $views/$file] || [contents $views/$file] ne [contents $::env(PROJECT_DIR)/views/$file]} {
            lappend differing $file
        }
    }
    result sensor_views [expr {![llength $differing]}] "not copies of views/: $differing"

    # Parasitics
    if {[file exists $views/$name.spef]} {
        set channel [open $views/$name.spef]
        set nets 0
        set design ""
        while {[gets $channel line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                incr nets
            } elseif {[string match {\*DESIGN *} $line]} {
                set design [string trim [lindex $line 1] \"]
            }
        }
        close $channel
        result spef [expr {$design eq $name && $nets > 0}] "design $design, $nets nets"
    }

    # Layout
    if {[file exists $views/$name.gds]} {
        result gds [expr {[file size $views/$name.gds] == [file size $::env(VIEWS_GDS)]}] \
            "[file size $views/$name.gds] bytes, copy of [file tail $::env(VIEWS_GDS)]"
    }

    if {$failures} {
        puts "VIEWS FAIL: $failures checks"
        exit 1
    }
    puts "VIEWS PASS"

} else {
    error "unknown VIEWS_STEP $step"
}
