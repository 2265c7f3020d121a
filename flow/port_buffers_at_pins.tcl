# Output port buffers moved to their pins (OUTPUT_BUFFERS_AT_PINS, on by default; release 1.0 had it off)
#
# flow/port_buffers.tcl gives every output port a buffer of its own, placed at the pin where it adds one, but a port
# that placement already drove from a single buffer keeps that buffer where placement left it: 71 to 148 um from the
# pin for axi_rdata and sensor_trip in f15. A Liberty view made by write_timing_model takes the port's arrival with
# its wire and adds only the buffer's own table delay for the chip's load, so the wire between buffer and pin is
# missing from the view's arcs (f15: up to -17.1 ps at SS). Each such buffer more than 1 um from its pin is moved to
# the pin here, before the tree; the clock tree stage legalizes it, and the global route stage's repair buffers the
# longer net into it.

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set moved_length 0.0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set items [$net getITerms]
    if {[llength $items] != 1 || ![[lindex $items 0] isOutputSignal]} continue
    set buffer [[lindex $items 0] getInst]
    set master [$buffer getMaster]
    if {![string match {BUF*} [$master getName]] || [$buffer getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$buffer getLocation] x0 y0
    set distance [evpn::microns [expr {abs($x - $x0) + abs($y - $y0)}]]
    if {$distance <= 1} continue
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
    set moved_length [expr {$moved_length + $distance}]
    utl::info FLW 917 "[evpn::plain_name $bterm]: buffer [$buffer getName] moved [format %.1f $distance] um to its pin"
}
utl::info FLW 928 "$moved port buffers moved to their pins, [format %.1f $moved_length] um in all"
