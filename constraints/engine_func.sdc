# Engine constraints, func mode

set sdc_mode func
source [file join [file dirname [info script]] engine.sdc]
