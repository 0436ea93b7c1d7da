read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# a fast corner beside the slow one, when given, so that hold is repaired at both
if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc load_design {} {
    if {[info exists ::env(DESIGN_DB)]} {
        read_db $::env(DESIGN_DB)
    } else {
        read_verilog $::env(NETLIST)
        link_design $::env(DESIGN)
    }
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# cells kept out of repair and placement
# the small xp cells are hard to reach on ASAP7, and the other flops have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DFFHQx4* DFFLQ* DFFASRHQN* DFFHQN*}
