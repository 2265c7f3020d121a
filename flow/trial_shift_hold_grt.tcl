# Global route repair of a trial: flow/grt.tcl with the shift paths' own hold margin (flow/shift_hold_margin.tcl).
# flow/config.mk takes this hook instead of grt.tcl only when SHIFT_HOLD_MARGIN is set.

source [file join [file dirname [info script]] shift_hold_margin.tcl]
source [file join [file dirname [info script]] grt.tcl]
