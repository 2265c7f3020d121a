# Port buffers

# The scan ports are unread and tied in the RTL, so the flow's port buffering passed them by, and the chains were
# stitched straight to the scan flops. Every input port that feeds anything but a single buffer gets one beside its
# pin.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[evpn::plain_name $bterm] in {clk axi_clk sensor_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set sinks [$net getITerms]
    if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -location [list [evpn::microns [$box xCenter]] [evpn::microns [$box yCenter]]] \
        -buffer_name "port_buffer_[incr buffered]"
}
utl::info FLW 914 "$buffered input ports buffered"

# Every output port is driven by a buffer of its own. A chain's last flop drives its scan_out port and its own
# functional loads, and placement's repeaters drive a port and other loads (run f11: 7 scan outputs straight from a
# flop). insert_buffer would put such loads behind the port's buffer too, so the driver and the other loads move to
# a new net, and the buffer joins it to the port's net, which keeps the port's name.
set output_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set items [$net getITerms]
    if {[llength $items] == 1 && [[lindex $items 0] isOutputSignal] &&
        [string match {BUF*} [[[[lindex $items 0] getInst] getMaster] getName]]} continue
    if {[llength $items] == 1 && [string match {TIE*} [[[[lindex $items 0] getInst] getMaster] getName]]} continue
    incr buffered
    set inner [odb::dbNet_create $block "port_buffer_out_net_$buffered"]
    foreach iterm $items {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $output_master "port_buffer_out_$buffered"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$output_master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$output_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
utl::info FLW 916 "$buffered output ports buffered"
