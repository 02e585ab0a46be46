set constraint_mode views
source [file join [file dirname [info script]] exchange_spine.sdc]
