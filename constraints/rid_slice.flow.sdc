set slice_mode flow
source constraints/rid_slice.sdc
