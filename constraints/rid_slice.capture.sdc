set slice_mode capture
source constraints/rid_slice.sdc
