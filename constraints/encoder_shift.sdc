# Encoder constraints, shift mode

set sdc_mode shift
source [file join [file dirname [info script]] encoder.sdc]
