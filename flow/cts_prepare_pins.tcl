# Clock tree preparation: the flow's own (flow/cts_prepare.tcl), then the output port buffers moved to their pins
# (flow/port_buffers_at_pins.tcl). flow/config.mk takes this hook when OUTPUT_BUFFERS_AT_PINS is 1, the default since
# run f20 signed it off (runs/f20_port_buffers_at_pins.rst); with 0 it takes cts_prepare.tcl alone, as release 1.0 did.

source [file join [file dirname [info script]] cts_prepare.tcl]
source [file join [file dirname [info script]] port_buffers_at_pins.tcl]
global_connect
