set options [dict merge {-blackbox {} -parameters {} -lefs {} -report {} -threads 4 -sdc_dir /opt/signoff -async_clear {}} $argv]
foreach key {-top -files -sdc -libs -netlist} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is missing" }
}

set_thread_count [dict get $options -threads]

# libraries
# the standard cells come first, because the first file sets the units (ps, fF); macro views follow
foreach lib [dict get $options -libs] {
    read_liberty $lib
}
foreach lef [dict get $options -lefs] {
    read_lef $lef
}

# cells that the layout steps cannot take
# DFFHQx4 and the flops with asynchronous or falling-edge clocking have no SDFH scan twin
# a level whose RTL clears registers asynchronously (-async_clear) gets the kit's one such flop, and those registers
# stay off the chains; the others keep it out, because the list alone changes how a level maps
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* DFFHQx4* DFFLQ*}
if {[dict get $options -async_clear] eq ""} {
    lappend dont_use DFFASRHQN*
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers stay as written, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set list_file [dict get $options -files]
foreach line [split [string trim [read [set channel [open $list_file]]]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $channel
set rtl_options [list -top [dict get $options -top]]
foreach module [dict get $options -blackbox] {
    lappend rtl_options -blackbox $module
}
foreach parameter [dict get $options -parameters] {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$sources

read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

synthesize

write_netlist [dict get $options -netlist]
set report [dict get $options -report]
if {$report ne ""} {
    report_results > $report
    report_cell_usage -flat >> $report
    report_checks -path_count 5 >> $report
}
