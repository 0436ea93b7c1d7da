source flow/common/platform.tcl
source flow/common/scan.tcl
load_design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# the flops are counted at the size of their scan twins, which replace them below
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan::twin_name [$master getName]]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.63
set aspect 1.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * ceil(sqrt($core_area * $aspect) / $site_width)}]
# the directory SRAMs stand upright, so the core is kept taller than they are by the south port strip and a channel
set least_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu) + 14.0}]
if {$core_area / $core_width < $least_height} {
    set core_width [expr {$site_width * ceil($core_area / $least_height / $site_width)}]
}
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# power straps
# the pins on M5 keep clear of the straps, so the grid is sized here
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set strap_offset 1.0

source flow/slice/pins.tcl
source flow/slice/macros.tcl

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/slice/pdn.tcl

# no M5 over the bank pin columns
# a via from M5 onto a bank pin has an M4 pad of 46 nm on a pin of 24 nm. On the 52 pins that share their track
# with one of the macro's own supply stripes, which begin 24 nm past the pin, the pad ends 13 to 23 nm from the
# stripe, so these pins are reached along M4 alone. The column ends at the macro's M4 obstruction, 0.1 um inside.
# The blockages come after the grid, since the grid would cut its straps around them.
set pin_column [expr {round(0.1 * $dbu)}]
set m5 [[$db getTech] findLayer M5]
foreach bank $banks {
    set box [$bank getBBox]
    if {[$bank getOrient] eq "MY"} {
        set column_left [expr {[$box xMax] - $pin_column}]
    } else {
        set column_left [$box xMin]
    }
    odb::dbObstruction_create $block $m5 $column_left [$box yMin] [expr {$column_left + $pin_column}] [$box yMax]
}

# scan flops
scan::swap_flops -enable scan_en

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
