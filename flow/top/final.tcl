source flow/common/platform.tcl
namespace eval final {}
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]

check_placement -verbose
source flow/top/v7_pads.tcl
# the router's own check of the whole layout with the longer pads; the signal nets that now break a rule against
# them (end-of-line keep-outs on M7, 501 on layout G7) are routed again around them, and none may be left
source flow/slice/droute.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report [file rootname $::env(OUT_DB)].drc.rpt
proc final::drc_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} { dict set nets $name 1 }
        }
    }
    list [regexp -all -line {^violation type:} $text] [dict keys $nets]
}
drt::check_drc -output_file $drc_report
lassign [final::drc_nets $drc_report] violations names
puts "final: [llength $names] signal nets in $violations router violations with the longer pads"
if {$violations} {
    global_route -start_incremental
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "final: the router's report names net $name, which the design lacks" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    route_clean $drc_report {30 30}
    drt::check_drc -output_file $drc_report
    lassign [final::drc_nets $drc_report] violations names
}
puts "final: $violations router violations left"
if {$violations} { error "final: the longer V7 pads leave $violations router violations, listed in $drc_report" }
source flow/top/bump_pins.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# a route left with shorts is still extracted, so that its timing can be read; the router's report lists them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(OUT_SPEF)
