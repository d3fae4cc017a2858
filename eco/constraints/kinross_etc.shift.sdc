# Scan mode holds the csr port gate open, so the shift constraints are those of release 1.0.
source [file join [file dirname [info script]] ../../constraints/kinross_etc.shift.sdc]
