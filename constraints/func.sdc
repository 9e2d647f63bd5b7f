# ------------------------------------------------------------------------------
# func.sdc    functional mode constraints of pvce
# ------------------------------------------------------------------------------

set sdc_mode func
source [file join [file dirname [file normalize [info script]]] common.tcl]
