# The layout flow times the functional mode with scan_en and scan_mode free, so that the shift
# paths get hold repair too.
set ::scan_pins_free 1
source [file join [file dirname [info script]] etc_channel.func.sdc]
