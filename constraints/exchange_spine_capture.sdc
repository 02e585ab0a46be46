set constraint_mode capture
source [file join [file dirname [info script]] exchange_spine.sdc]
