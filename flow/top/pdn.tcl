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
set core_strap_pitch 2.7
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $core_strap_pitch -offset 2.4 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the default cut spacing of the V6 and V8 arrays breaks the deck's rules, so both get a wider cut pitch; one M6 pad
# the M8 strap's width is taller than M6 may be (640 nm), so M6 is split into single-cut pads every 0.156 um
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -split_cuts {M6 0.156}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# The slices keep their grid on M5 straps, 0.12 um wide and about 124 um long, each of which carries about 1.8 mA
# at the dense workload, so the top feeds them along their length. Over each slice, M6 straps cross all its M5
# straps every 0.72 um (a VDD and VSS pair, 0.288 um wide, 80% of the layer) and M7 straps take the current up to
# the M8 mesh. The back row's M6 and M7 carry no signals (run 017), so its M7 straps are dense too (0.544 um every
# 1.36 um, 80%); over the front row the back row's signals cross on M7 and take about a third of its tracks, so its
# M7 straps take 40% (0.544 um every 2.72 um) and leave the rest to them. The top's IR analysis loads each slice at
# the middle of its supply pins, so the M6 pair is centred on that line, and neither rail is favoured there.
set slice_m6_pitch 0.72
set slice_m6_width 0.288
set slice_rows [dict create back {} front {}]
set slice_middle {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] + [$box yMax] > [[[ord::get_db_block] getDieArea] yMax] ? "back" : "front"}]
    dict lappend slice_rows $row [$inst getName]
    if {$slice_middle eq ""} {
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        set low 1e30
        set high -1e30
        foreach mpin [[$master findMTerm VDD] getMPins] {
            foreach shape [$mpin getGeometry] {
                set low [expr {min($low, [$shape yMin])}]
                set high [expr {max($high, [$shape yMax])}]
            }
        }
        set slice_middle [expr {($low + $high) / 2.0 / $micron}]
    }
}
# the VDD strap of the pair lies a quarter pitch below the middle, the VSS strap a quarter pitch above it
set slice_m6_offset [expr {fmod($slice_middle - $slice_m6_pitch / 4.0, $slice_m6_pitch)}]
puts [format "pdn: slice supply pins centred %.3f um above the slice's edge, M6 offset %.3f um" $slice_middle $slice_m6_offset]
foreach {row m7_pitch} {back 1.36 front 2.72} {
    if {![llength [dict get $slice_rows $row]]} { error "pdn: no slice in the $row row" }
    define_pdn_grid -name ${row}_row -macro -instances [dict get $slice_rows $row] -voltage_domains CORE \
        -halo [list $halo $halo $halo $halo]
    add_pdn_stripe -grid ${row}_row -layer M6 -width $slice_m6_width -pitch $slice_m6_pitch -offset $slice_m6_offset \
        -starts_with POWER
    add_pdn_stripe -grid ${row}_row -layer M7 -width 0.544 -pitch $m7_pitch -offset 0.5 -starts_with POWER
    add_pdn_connect -grid ${row}_row -layers {M5 M6} -cut_pitch 0.078
    add_pdn_connect -grid ${row}_row -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid ${row}_row -layers {M7 M8} -cut_pitch 0.078
}

pdngen
