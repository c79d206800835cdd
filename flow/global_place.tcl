# SRAM pins, then the scan chains on the final locations
source [file join [file dirname [info script]] sram_pins.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
