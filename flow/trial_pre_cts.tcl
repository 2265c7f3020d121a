# Clock tree preparation of a trial: the flow's own (flow/cts_prepare.tcl), then the output port buffers at their
# pins. flow/config.mk takes this hook instead of cts_prepare.tcl only when OUTPUT_BUFFERS_AT_PINS is 1.

source [file join [file dirname [info script]] cts_prepare.tcl]
source [file join [file dirname [info script]] port_buffers_at_pins.tcl]
global_connect
