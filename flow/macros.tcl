# ---------------------------------------------------------------------------
# macros.tcl  SRAM placement, keep-outs and taps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage 2_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
lassign $track_grid grid_x grid_y

# ===========================================================================
# Macros by role
# ===========================================================================
set data_macros [macro_instances $data_macro $data_macro_pattern]
set tag_macros  [macro_instances $tag_macro  $tag_macro_pattern]
if {[llength $data_macros] != 8 || [llength $tag_macros] != 4} {
    utl::error FLW 10 "expected 8 $data_macro and 4 $tag_macro, found [llength $data_macros] and [llength $tag_macros]"
}

set data_master [[lindex $data_macros 0] getMaster]
set tag_master  [[lindex $tag_macros 0] getMaster]
set data_width  [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set tag_width   [microns [$tag_master getWidth]]
set tag_height  [microns [$tag_master getHeight]]

# ===========================================================================
# Columns
# ===========================================================================
# West to east: tag column, west logic column, the pair of ways 0 and 1 around the western channel,
# the pair of ways 2 and 3 around the eastern channel, east logic column.
set pair_width  [expr {2 * $data_width + $channel_width}]
set side_width  [expr {$core_right - $core_left - $tag_width - $macro_halo - 2 * $pair_width - $pair_gap}]
if {$side_width < 2 * ($row_min_width + $macro_halo)} {
    utl::error FLW 11 "core too narrow for the macro columns: [format %.1f $side_width] um of logic columns left"
}
set west_pair [snap [expr {$core_left + $tag_width + $macro_halo + $west_side_share * $side_width}] $grid_x]
set east_pair [snap [expr {$west_pair + $pair_width + $pair_gap}] $grid_x]

# Pin sides face the channel: the west macro of a pair is mirrored, because its pins are on its west edge.
proc data_site {way half} {
    global west_pair east_pair data_width channel_width grid_x core_top data_height macro_row_gap grid_y
    set pair_left [expr {$way < 2 ? $west_pair : $east_pair}]
    if {$half == 0} {
        set x $pair_left
        set orientation MY
    } else {
        set x [snap [expr {$pair_left + $data_width + $channel_width}] $grid_x]
        set orientation R0
    }
    set row [expr {$way % 2}]
    set y [expr {floor(($core_top - ($row + 1) * $data_height - $row * $macro_row_gap) / $grid_y) * $grid_y}]
    return [list $x $y $orientation]
}

# ===========================================================================
# Data macros
# ===========================================================================
foreach inst $data_macros {
    if {![regexp $data_macro_index [$inst getName] -> way half] || $way > 3 || $half > 1} {
        utl::error FLW 12 "no way and half in [$inst getName]"
    }
    lassign [data_site $way $half] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ===========================================================================
# Tag macros
# ===========================================================================
# Stacked from the north-west corner down, way 0 on top, pins facing east to the lookup logic.
foreach inst $tag_macros {
    if {![regexp $tag_macro_index [$inst getName] -> way] || $way > 3} {
        utl::error FLW 13 "no way in [$inst getName]"
    }
    set y [expr {floor(($core_top - ($way + 1) * $tag_height - $way * $macro_row_gap) / $grid_y) * $grid_y}]
    if {$y < $core_bottom} {
        utl::error FLW 14 "tag column taller than the core"
    }
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
}

foreach inst [concat $data_macros $tag_macros] {
    $inst setPlacementStatus FIRM
}

# ===========================================================================
# Keep-outs and taps
# ===========================================================================
# Rows are cut a halo away from every macro, and a row left narrower than the minimum is removed.
set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]
tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo \
    -row_min_width   $row_min_width

save_stage 3_macros
