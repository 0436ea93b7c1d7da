set slice_mode func
source constraints/rid_slice.sdc
