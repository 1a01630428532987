# Encoder constraints, bist mode

set sdc_mode bist
source [file join [file dirname [info script]] encoder.sdc]
