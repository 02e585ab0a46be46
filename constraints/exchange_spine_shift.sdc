set constraint_mode shift
source [file join [file dirname [info script]] exchange_spine.sdc]
