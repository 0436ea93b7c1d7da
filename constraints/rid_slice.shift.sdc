set slice_mode shift
source constraints/rid_slice.sdc
