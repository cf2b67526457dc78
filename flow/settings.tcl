# ---------------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# ---------------------------------------------------------------------------
# Lengths in um, times in ps, capacitances in fF.

# ===========================================================================
# Run
# ===========================================================================
set design_name   op_cache
set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir    $build_dir/reports
set thread_count  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ===========================================================================
# Platform
# ===========================================================================
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $build_dir/lib
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name     asap7sc7p5t

# First flavour named gives the flip-flops, clock gates, ties and taps.
set vt_flavors    {R L}
set vt_names      {R RVT L LVT SL SLVT}

# Liberty groups and their release dates in the kit
set lib_groups {
    AO      211120
    INVBUF  220122
    OA      211120
    SIMPLE  211120
}
set seq_release   220123

# Analysis corners: name and kit corner
set corners {
    slow  SS
    fast  FF
}

set data_macro    fakeram7_64x256
set tag_macro     fakeregfile_64x64

# setRC.tcl stops at M7; the power mesh layers take the extraction rules' resistance.
set top_layer_rc {
    M8  8.4e-3
    M9  8.9e-3
}

# ===========================================================================
# Synthesis
# ===========================================================================
set synth_period       1176
set abc_driver         BUFx2_ASAP7_75t_R
set abc_load           3.9
set clock_gate_cell    ICGx1_ASAP7_75t_R
set clock_gate_pins    ENA:CLK:GCLK
set clock_gate_test    SE
set clock_gate_min     4
# The unit gates are the clock gate wrappers on clk. Gates that synthesis infers on clk for the
# few banks of the free-running clock are left to the tree builder, which balances them as sinks.
set unit_gate_pattern  {*_gate.gate}
set tie_high           {TIEHIx1_ASAP7_75t_R H}
set tie_low            {TIELOx1_ASAP7_75t_R L}
set pass_buffer        {BUFx2_ASAP7_75t_R A Y}

# DFFHQx4 has no scan twin, and the scan swap needs DFFHQNx1.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4*
    DFFHQNx2*
    DFFHQNx3*
    DFFL*
}

# ===========================================================================
# Floorplan
# ===========================================================================
set core_utilization   0.54
set utilization_margin 3.0
set core_aspect        0.5
# Outline fixed at RTL freeze: the core that 54 % utilization gave in run 09 (core 276.48 x
# 138.24 um). With an empty list the outline is computed again from the synthesized area.
set core_size          {276.48 138.24}
set core_margin        {4.32 2.16}
set track_grid         {0.432 2.16}

# ===========================================================================
# Macros
# ===========================================================================
# Macros are found by master and instance name; way and half are the first numbers in the name.
set data_macro_pattern {*data_memory*}
set tag_macro_pattern  {*tag_memory*}
set data_macro_index   {(\d+)\D+(\d+)}
set tag_macro_index    {(\d+)}
set macro_halo         2.16
set macro_row_gap      2.16
set channel_width      30.24
# The spine between the two pairs holds rows for the clock root and the unit gates under the clk pin.
set spine_width        19.008
set west_side_share    0.5
set row_min_width      14.0
# Cells keep this far from a data macro's pin edge (the halo included).
set pin_escape_width   4.32
# Density caps: the share of sites blocked in each channel and at its mouth, which spans the lower
# read band and a strip of the south band below it.
set density_stripe_pitch  2.16
set channel_blocked       0.33
set mouth_blocked         0.50
set mouth_height          12.96
set mouth_depth           12.96
set tap_distance       25

# ===========================================================================
# Pins
# ===========================================================================
set pin_order_file     flow/pin_order.txt
set pin_layer          M5
set pin_size           {0.024 0.24}
set pin_edge_margin    4.32
set north_pin_span     {0.0 0.16}
# North pins placed over the clock spine rather than in the north span
set spine_pins         {clk}

# ===========================================================================
# Scan
# ===========================================================================
set scan_swap {
    DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
}
set scan_chain_count   16
set scan_fabric_chain  15
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out

# ===========================================================================
# Power grid
# ===========================================================================
# M1 and M2 rails follow the rows. Straps come in VDD and VSS pairs: the pitch repeats the pair,
# and the spacing sets VSS from VDD. M8 and M9 carry only power, so their pairs stand every
# 12.5 um at the layers' widest 2.0 um. Built on a copy of run 15's routed database with the same
# bumps, they took the VDD drop from 5.35 % to 2.93 %, most of it on M8 and M9 at the tag macros.
set rail_width  0.018
set straps {
    M5  {0.120   0.072   5.40   0.300}
    M6  {0.288   0.096   5.40   0.513}
    M7  {0.544   4.856  10.80   2.000}
    M8  {2.000   4.250  12.50   1.680}
    M9  {2.000   4.250  12.50   1.680}
}
# Straps over the tag macros: width, spacing, pitch and offset in um
set tag_macro_straps {
    M5  {0.120   0.072   1.08   0.300}
    M6  {0.288   0.096   1.08   0.513}
}
set pdn_pin_layer  M9
set cut_pitch {
    M6  0.078
    M8  0.114
}

# ===========================================================================
# Placement
# ===========================================================================
set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.50
# Cells keep one site free on each side after legalization: run 19's first detailed-routing pass
# left 10,251 M2 end-of-line keep-out markers, a third of its total, where cell pins crowd M2.
set place_pad_global   1
set place_pad_detail   1
set max_wire_length    250
set repair_margin      10
set setup_margin       20
set max_utilization    70

# ===========================================================================
# Reports
# ===========================================================================
set report_path_count      10
set congestion_iterations  5
set image_width            2000
