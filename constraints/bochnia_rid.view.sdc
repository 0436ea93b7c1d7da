set mode func
source [file join [file dirname [info script]] bochnia_rid.sdc]

# timing views carry no driver on the ports, because the chip's own cells drive them there
set_drive 0 [all_inputs]
