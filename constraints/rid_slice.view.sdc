set slice_mode func
set ::slice_view_sdc 1
source constraints/rid_slice.sdc
