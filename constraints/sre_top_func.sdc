# Top, func mode
set sre_mode func
source [file join [file dirname [info script]] sre_top.sdc]
