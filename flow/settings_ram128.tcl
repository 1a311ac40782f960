# settings of the part with 128-word memories (GRADE=ram128), read after flow/settings.tcl. The file is complete for
# the floorplan, the pins, the grid, placement and their checks, which read it alone, so every value of those stages
# stands here.
if {![info exists ::env(CORE_PERIOD_PS)] || $::env(CORE_PERIOD_PS) != 941} {
    error "the part with 128-word memories runs with CORE_PERIOD_PS=941"
}

# macros
# each 256x64 memory is two fakeram7_128x64 halves, split at address bit 7
set sram_cell fakeram7_128x64
set macro_lefs [list $platform_dir/lef/$sram_cell.lef]
set macro_libs [list $lib_dir/$sram_cell.lib]

# floorplan
# release 1.4's die, core, gaps, pins and bands. The cells fill 49.1% of the core less the 16 halves, a result
# of the frozen outline rather than a target, and the check holds them within its bar around this figure.
set frozen_core {190.080 117.180}
set frozen_gap 21.78
set frozen_pins pins_1.0.tcl
set frozen_bands {18.384 38.724 53.308 77.268 91.852 112.192}
set target_utilization 0.491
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
# the halves of each memory stand in its column from the lane band outward, the outer one mirrored across the edge
# they share, so that both halves' pins open into one gap and their control pins meet at that edge. The same
# orientation for both would put the outer half's lowest read pin 0.048 um from the inner half's M4 obstruction and
# its clock pin at the core edge (runs/r42, r44). Mirrored halves stand half an M4 pitch apart to keep their pins on
# tracks, and then at the kit's 0.072 um spacing to wide metal, since two obstructions closer than that are a fault
# (runs/r45).
set half_order {u_ram0 u_ram1}
set half_spacing 0.072
set west_units {u_ingest}
set east_units {u_estimator u_detector u_rpt_fifo u_sequencer u_ring u_ue_list}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_ports {smp_* srs_*}
set east_ports {rpt_*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set reserved_layer M7
set reserved_pitch 0.064
set reserved_margin_tracks 16

# power grid
set rail_width 0.018
set mesh_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set mesh_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.544 -pitch 10.8}
set strap_m8 {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set strap_m9 {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# slice placement
# the slices stand in front of the facing bank's inner half, each column centred in its pitch, so that the first
# stands clear of the corner where gap 0-1 turns into the lane band (runs/r45)
set xbar_bits 52
set input_bits 48
set xbar_pattern {^u_gather\.g_lane\[LANE\]\.xbar_q\[(\d+)\]}
set input_pattern {^g_lane\[LANE\]\.u_lane\.lane_in\[(\d+)\]}
set slice_columns_xbar 4
set slice_columns_input 4
set slice_row_step 2
set slice_inset 0.5

# placement
# release 1.4 placed at 0.62 over its free core with 53% of the rows filled at the start and 57% finished. Here the
# cells fill 54.3% of the rows at the start and 59.5% finished (runs/r45), so the rows are the basis and the target
# keeps release 1.4's five points over the finished figure.
set place_density 0.64
set density_basis rows
set place_seed 1

# scan
set scan_chains 16
set ring_chain 15
set max_chain_length 700

# clock trees
# the estimate banks' halves stand 80 um from the tree's root, and with the kit's BUFx6f at the tap their branch gave
# the sounding halves 28 ps of lead at the fast corner (runs/r45); a stronger tap buffer drives the long branch
set sram_tap_cell BUFx12f_ASAP7_75t_L
