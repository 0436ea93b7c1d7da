source flow/common/platform.tcl
source flow/common/scan.tcl
load_design

# die from the slice size and the logic's area
# the strip takes what the channels leave of the rows that the logic needs; flops count at the size of their scan twins
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set slice_master [$db findMaster rid_slice]
set slice_width [expr {double([$slice_master getWidth]) / $micron}]
set slice_height [expr {double([$slice_master getHeight]) / $micron}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [$db findMaster [scan::twin_name [$master getName]]]
    if {$twin ne "NULL"} { set master $twin }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set edge 4.0
set channel 10.0
set halo 0.54
set core_margin 1.08
set x_grid 0.432
set y_grid 1.08
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
set column_pitch [snap_up [expr {$slice_width + $channel}] $x_grid]
set row_pitch [snap_up [expr {$slice_height + $channel}] $y_grid]
set west [snap_up $edge $x_grid]
set die_width [snap_up [expr {2 * $west + 2 * $column_pitch + $slice_width}] $x_grid]
set row_length [expr {$die_width - 2 * $core_margin}]
set channel_rows [expr {(2 * $column_pitch + $slice_width) * ($row_pitch - $slice_height - 2 * $halo) \
    + 2 * ($column_pitch - $slice_width - 2 * $halo) * 2 * $slice_height}]
set utilization $::env(ROW_UTILIZATION)
set strip [expr {max(28.0, ($cell_area / $utilization - $channel_rows) / $row_length + $core_margin + $halo)}]
set south [snap_up $strip $y_grid]
set die_height [snap_up [expr {$south + $row_pitch + $slice_height + $edge}] $y_grid]
puts [format "cells %.1f um2 with scan flops, rows wanted at %.0f%%: %.1f um2, strip %.2f um" \
    $cell_area [expr {100 * $utilization}] [expr {$cell_area / $utilization}] $south]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# slices
# slice 2c in the south row and 2c+1 in the north row of column c, so each shift group is one column
set slices [lsort [get_cells -filter "ref_name == rid_slice" *]]
if {[llength $slices] != 6} { error "expected six rid_slice instances, found [llength $slices]" }
foreach slice $slices {
    set name [get_full_name $slice]
    regexp {(\d+)$} $name -> index
    set x [expr {$west + ($index / 2) * $column_pitch}]
    set y [expr {$south + ($index % 2) * $row_pitch}]
    place_inst -name $name -location [list $x $y] -orientation R0 -status FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# channels
set column_channel [expr {$column_pitch - $slice_width}]
set row_channel [expr {$row_pitch - $slice_height}]
puts [format "channels: columns %.3f um, rows %.3f um, strip %.3f um" $column_channel $row_channel $south]
if {$column_channel > 12.0 || $row_channel > 12.0} { error "a channel is over 12 um" }

# outer margins
# rows beside and above the slices are removed, so the logic stays in the strip and the inner channels
set top_of_slices [expr {$south + $row_pitch + $slice_height}]
set east_of_slices [expr {$west + 2 * $column_pitch + $slice_width}]
set margins [list \
    [list 0 $south $west $die_height] \
    [list $east_of_slices $south $die_width $die_height] \
    [list 0 $top_of_slices $die_width $die_height]]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach margin $margins {
        lassign [lmap value $margin { expr {round($value * $micron)} }] x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "rows removed in the outer margins: $removed"

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo
# a row that tapcell leaves bare gets a tap in its middle, because rows shorter than 14 um beside a macro can be skipped and the channels between columns are that short
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [$tap_master getName]} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set site [expr {round(0.054 * $micron)}]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
        }
    }
    if {$covered} continue
    set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 / $site * $site}]
    set tap [odb::dbInst_create $block $tap_master TAP_CHANNEL_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
}
puts "taps added in short rows: $added"

# pins
source flow/top/pin_order.tcl

# power grid
source flow/top/pdn.tcl

# scan flops
# the stagger generator runs on the raw clk and the scan port registers on scan_clk, so both stay out of the chains
scan::swap_flops -enable scan_en -exclude {u_stagger.* u_scan_ports.*}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
