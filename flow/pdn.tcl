# ---------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to the M8 and M9 mesh
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan

# ===========================================================================
# Supplies
# ===========================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================
define_pdn_grid -name core -voltage_domains Core -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer strap} $straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Vias above M6 need a wider cut pitch than pdngen's default, which breaks the V6 spacing and the
# M8 to M9 via rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

# ===========================================================================
# Macros
# ===========================================================================
# The SRAM supply pins are M4 rails across each macro; the core M5 straps pass over them.
# The grid's halo stops half a row short of the placement halo. With the full halo, the rail on its
# edge (VSS below the lower macro row) lost every via to M5 under the macros, up to 81 um of rail.
set grid_halo [expr {$macro_halo - 0.135}]
define_pdn_grid -name macros -macro -cells [list $data_macro] -voltage_domains Core \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# A tag macro is 8.4 um wide, so the core's M5 straps at 5.4 um cross it once or twice a rail, and
# its current went down through a few vias from M7 to M4: run 22 read VDD 2.95 % at the lookup's tag
# macros, 10 mV of it between the grid around them and the macro's pins. Over the tag macros M5 and
# M6 straps come at a 1.08 um pitch. Added to run 22's routed database, they gave VDD 1.83 % and VSS
# 1.39 % in signoff ir.
define_pdn_grid -name tag_macros -macro -cells [list $tag_macro] -voltage_domains Core \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
dict for {layer strap} $tag_macro_straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid tag_macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid tag_macros -layers {M4 M5}
add_pdn_connect -grid tag_macros -layers {M5 M6}
add_pdn_connect -grid tag_macros -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]

pdngen

# ===========================================================================
# Checks
# ===========================================================================
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 6_pdn
