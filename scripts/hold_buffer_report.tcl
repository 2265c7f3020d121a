# Hold buffers of one stage's database, by what they feed
# Run through the flow's environment: make hold-buffer-report STAGE=5_1_grt

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

set block [ord::get_db_block]

# Sinks behind a hold buffer, through any further hold buffers
proc hold_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[string match hold* [$next getName]]} {
                lappend sinks {*}[hold_sinks $next]
            } else {
                lappend sinks [list $next [[$load getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks [list port [$bterm getName]]
        }
    }
    return $sinks
}

proc sink_class {sink} {
    lassign $sink inst pin
    if {$inst eq "port"} {
        return output_port
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro_input
    }
    if {$pin eq "SI"} {
        return scan_in
    }
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        return register_data
    }
    return other_cell
}

# Hold buffers whose input is driven by a port
proc from_port {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

set counts [dict create]
set total 0
set port_fed 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    if {[from_port $inst]} {
        incr port_fed
    }
    set classes [lsort -unique [lmap sink [hold_sinks $inst] {sink_class $sink}]]
    set key [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    dict incr counts $key
}

# Scan shift pairs: hold buffers on SI paths, against chain neighbours on one clock leaf net
set same_leaf 0
set other_leaf 0
set pairs [dict create same 0 other 0]
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set from [$si getNet]
    set steps 0
    while {$steps < 64} {
        set source ""
        foreach iterm [$from getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![string match hold* [$source getName]]} break
        set from [[$source findITerm A] getNet]
        incr steps
    }
    if {$source eq "" || [$inst findITerm CLK] eq "NULL"} continue
    set clock_here [[$inst findITerm CLK] getNet]
    set clock_there [$source findITerm CLK]
    if {$clock_there eq "NULL"} continue
    if {[$clock_there getNet] eq $clock_here} {
        incr same_leaf $steps
        dict incr pairs same
    } else {
        incr other_leaf $steps
        dict incr pairs other
    }
}

puts [format "hold buffers: %d (%d fed by a port)" $total $port_fed]
foreach key [lsort [dict keys $counts]] {
    puts [format "  %-14s %6d" $key [dict get $counts $key]]
}
puts [format "scan_in paths between flops of one clock leaf net: %d, with %d hold buffers" [dict get $pairs same] $same_leaf]
puts [format "scan_in paths between flops of different leaf nets: %d, with %d hold buffers" [dict get $pairs other] $other_leaf]
if {$total == 0} {
    error "no hold buffer found (names hold*): nothing to report"
}
