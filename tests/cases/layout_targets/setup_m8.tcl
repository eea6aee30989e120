# The small case's settings with signals routed up to M8
source [file join [file dirname [info script]] setup.tcl]
set design(signal_layers) M2-M8
