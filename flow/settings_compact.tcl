# settings of the compact part (GRADE=compact), read after flow/settings.tcl. The file is complete for the floorplan,
# the pins, the grid, placement and their checks, which read it alone, so every value of those stages stands here.
if {![info exists ::env(CORE_PERIOD_PS)] || $::env(CORE_PERIOD_PS) != 941} {
    error "the compact part runs with CORE_PERIOD_PS=941"
}

# floorplan
# the outline fixed at the part's first synthesis: 8,022.5 um2 of cells after the scan swap over 56% gives 14,326 um2
# of core less macros, and with 5,617.9 um2 of macros a die of 1.6:1 on the site and row grid is 3336 sites by
# 411 rows, 184.464 x 115.290 um with the margin (55.8% of the core less macros, 21,266.9 um2)
set frozen_core {180.144 110.970}
# the gaps from the track budget (runs/r37): at least 19.15 um keeps the worst gap mouth within release 1.4's worst
# cut, and 19.98 (20.0 on the pin grid) keeps it at 40.7% with the east region at about 60% density. The bands are
# the first floorplan's, which the check holds.
set frozen_gap 19.98
set frozen_pins {}
set frozen_bands {18.384 37.896 52.312 74.616 89.032 108.544}
set target_utilization 0.56
set aspect_ratio 1.6
set core_margin 2.16
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set site_width 0.054
set row_height 0.27
set least_strip 16.2
set least_gap 18.0
set bank_layout_6 {north {0 MY 1 R0 2 R0} south {5 R180 4 MX 3 MX}}
set bank_layout_8 {north {0 MY 1 R0 2 MY 3 R0} south {7 R180 6 MX 5 R180 4 MX}}
set west_units {u_ingest}
set east_units {u_estimator u_detector u_rpt_fifo u_sequencer u_ring u_ue_list}

# pins
# release 1.0's pins in their order along each edge, on their layers, spaced for this die: each coordinate maps
# piecewise linearly between the edges of the macros along that edge in release 1.0's floorplan and in this one
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_ports {smp_* srs_*}
set east_ports {rpt_*}
set pin_order_source pins_1.0.tcl
set pin_source_die {194.400 121.500}
set pin_source_south {18.384 35.104 56.884 73.604 95.384 112.104 175.520 192.240}
set pin_source_rows {44.160 77.340}
set pin_pitch 0.048
set pin_offset 0.012
set pin_spacing 0.096

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set reserved_layer M7
set reserved_pitch 0.064
set reserved_margin_tracks 16

# power grid
set rail_width 0.018
# release 1.4's mesh moved 29 M5 tracks east, so that both supplies' stacks stand within 0.4 um of the row ends
# east of bank 1's halo, where the clock root and the SRAM clock taps are placed. At release 1.4's offset those
# rows ran 4.4 um along the rails to their first stack, which held the worst static drop.
set mesh_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.692}
set mesh_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.544 -pitch 10.8}
set strap_m8 {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set strap_m9 {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# slice placement
set xbar_bits 52
set input_bits 48
set xbar_pattern {^u_gather\.g_lane\[LANE\]\.xbar_q\[(\d+)\]}
set input_pattern {^g_lane\[LANE\]\.u_lane\.lane_in\[(\d+)\]}
set slice_columns_xbar 4
set slice_columns_input 4
set slice_row_step 2

# placement
# the cells fill about 63% of the rows at the start and 68% finished (release 1.4: 53% and 57%), so the target keeps
# release 1.4's five points over the finished figure, and the floorplan check holds the cells over the rows to it
set place_density 0.73
set density_basis rows
# the sounding ingest lies in a strip 12 um tall along the south edge on both sides of B4, and its own nets cross B4
# on M6, the one free horizontal layer over a macro, seven to a gcell row (runs/r50). The caps push it up both
# gaps, so that those wires spread over more rows, and the marked edge goes (runs/r52).
set place_blockages {{37.10 2.18 53.10 14.0 40} {73.82 2.18 89.82 14.0 40}}
set place_seed 1

# scan
set scan_chains 16
set ring_chain 15
set max_chain_length 700
