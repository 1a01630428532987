# Engine constraints, capture mode

set sdc_mode capture
source [file join [file dirname [info script]] engine.sdc]
