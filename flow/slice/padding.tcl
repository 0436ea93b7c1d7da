# pin-dense gates
# the router found more nets than tracks over clusters of these gates, so each keeps a free site on either side
set_placement_padding -masters [get_lib_cells {*/AO32x* */AO221x* */AO222x* */AO322x* */AO331x* */AO332x* */AO333x*
    */OA221x* */OA222x* */OA331x* */OA332x* */OA333x* */OR5x* */AND5x*}] -left 1 -right 1
