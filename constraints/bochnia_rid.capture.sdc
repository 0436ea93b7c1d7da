set mode capture
source [file join [file dirname [info script]] bochnia_rid.sdc]
