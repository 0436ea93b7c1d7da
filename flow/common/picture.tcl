read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# layout picture at a fixed width, so that both levels read alike
set die [ord::get_die_area]
set width_um [expr {[lindex $die 2] - [lindex $die 0]}]
# wires hide the cells, so only cells, macros and clock wiring are drawn
save_image -resolution [expr {$width_um / 900.0}] -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
