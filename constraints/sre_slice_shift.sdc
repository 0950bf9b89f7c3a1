# Slice, shift mode
set sre_mode shift
source [file join [file dirname [info script]] sre_slice.sdc]
