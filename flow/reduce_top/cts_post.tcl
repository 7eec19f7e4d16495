source [file join [file dirname [info script]] slice_clocks.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] .. common cts_repair.tcl]
