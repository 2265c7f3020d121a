# SDC view with its first clk input delay referred to the pin of axi_clk, for make views-sdc-bad (arguments: view, edited copy)

lassign $argv view copy
set channel [open $view]
set lines [split [read $channel] \n]
close $channel

set index [lsearch -regexp $lines {^set_input_delay .*-clock \[get_clocks \{clk\}\] .*-reference_pin }]
set other [lsearch -inline -regexp $lines {-clock \[get_clocks \{axi_clk\}\] .*-reference_pin }]
if {$index < 0 || $other eq ""} {
    error "no reference pins of clk and axi_clk in $view"
}
set pin {-reference_pin \[get_pins \{[^\}]+\}\]}
regexp -- $pin $other axi_pin
set line [lindex $lines $index]
regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port
lset lines $index [regsub -- $pin $line [string map {\\ \\\\ & \\&} $axi_pin]]

set channel [open $copy w]
puts -nonewline $channel [join $lines \n]
close $channel
puts $port
