add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps
# VDD and VSS alternate at a 50 um pitch over the whole outline, so that the bands along the edges are fed from bumps above them
set bump_pitch 50.0
set bump_columns [expr {int(round($die_width / $bump_pitch))}]
set bump_rows [expr {int(round($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set bump_file [open $::env(BUMPS) w]
puts $bump_file "# net x_um y_um"
for {set i 0} {$i < $bump_columns} {incr i} {
    for {set j 0} {$j < $bump_rows} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        puts $bump_file [format "%s %.3f %.3f" $net [expr {$bump_x0 + $i * $bump_pitch}] [expr {$bump_y0 + $j * $bump_pitch}]]
    }
}
close $bump_file

# mesh
# M8 and M9 straps are 2.0 um wide, the layers' widest, with VDD and VSS 1.04 um apart for the wide-metal spacing, so
# each net covers a third of both layers
set mesh_width 2.0
set mesh_spacing 1.04
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
set core_strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $core_strap_pitch -offset 2.4 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the default cut spacing of the V6 and V8 arrays breaks the deck's rules, so both get a wider cut pitch
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# the slice keeps its grid on M5 straps, so via stacks join them to the M8 straps and leave M6 and M7 to the signals
define_pdn_grid -name slices -macro -cells rid_slice -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

pdngen
