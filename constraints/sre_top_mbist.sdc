# Top, mbist mode
set sre_mode mbist
source [file join [file dirname [info script]] sre_top.sdc]
