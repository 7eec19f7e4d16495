source [file join [file dirname [info script]] .. common sram_pins.tcl]
source [file join [file dirname [info script]] layers.tcl]
