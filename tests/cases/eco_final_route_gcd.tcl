# Input for 'make eco-final-route-trial': the flow's own gcd design, routed, with five nets of three pins or more made
# to route again as flow/eco_final.tcl leaves them (wires removed, guides made in an incremental global route). Writes
# 5_10_final_route_in.odb and 5_10_final_changed_nets to TRIAL_DIR/res. Reads GCD_ODB.
read_db $::env(GCD_ODB)
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set names {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 3} continue
    odb::dbWire_destroy [$net getWire]
    lappend names [$net getName]
    if {[llength $names] == 5} break
}
global_route -end_incremental
file mkdir $::env(TRIAL_DIR)/res
write_db $::env(TRIAL_DIR)/res/5_10_final_route_in.odb
set channel [open $::env(TRIAL_DIR)/res/5_10_final_changed_nets w]
puts $channel [join $names \n]
close $channel
puts "nets to route again: $names"
