# run 024: full clock paths of the setup path at SS and the hold paths at SS and FF into each pin of PINS, in the
# layout tool with the top's stage environment, DESIGN_DB a routed stage's database with its SPEF beside it
source flow/common/platform.tcl
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner [file rootname $::env(DESIGN_DB)].spef }
foreach pin $::env(PINS) {
  report_checks -to $pin -path_delay max -scenes slow -format full_clock -digits 1 -fields {fanout cap slew}
  report_checks -to $pin -path_delay min -scenes slow -format full_clock -digits 1
  report_checks -to $pin -path_delay min -scenes fast -format full_clock -digits 1
}
