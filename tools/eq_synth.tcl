# the project's synthesis with its inner stages kept for the equivalence proof
# the stages do not change the netlist, so the one written here can be compared with the flow's byte for byte
set stages_dir [dict get $argv -stages]
file mkdir $stages_dir
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::stages_dir
}
source [file join [file dirname [info script]] synth.tcl]
