# SDC view with its first maximum input delay 1 ps later, for make views-sdc-bad (arguments: view, edited copy)

lassign $argv view copy
set channel [open $view]
set lines [split [read $channel] \n]
close $channel

set index [lsearch -regexp $lines {^set_input_delay \S+ .*-max .*\[get_ports \{[^\}]+\}\]$}]
if {$index < 0} {
    error "no maximum input delay in $view"
}
regexp {^set_input_delay (\S+) (.*\[get_ports \{([^\}]+)\}\])$} [lindex $lines $index] -> value rest port
lset lines $index "set_input_delay [format %.4f [expr {$value + 1.0}]] $rest"

set channel [open $copy w]
puts -nonewline $channel [join $lines \n]
close $channel
puts $port
