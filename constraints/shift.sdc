# ------------------------------------------------------------------------------
# shift.sdc    scan shift mode constraints of pvce
# ------------------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [file normalize [info script]]] common.tcl]
