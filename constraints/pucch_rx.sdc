source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} { set sdc_mode flow }
# the core period in functional mode and in the flow, in ps: 941 for the part at 1.0625 GHz, or CORE_PERIOD_PS as a
# Tcl or environment variable, 833 for the part at 1.2 GHz. Shift mode runs both clocks at 10 ns in either part.
if {[info exists CORE_PERIOD_PS]} {
    set func_period $CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
} else {
    set func_period 941
}
if {![string is double -strict $func_period] || $func_period <= 0} { error "CORE_PERIOD_PS is no period in ps: $func_period" }
if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period $func_period
}
set ring_period 10000

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# both clocks
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM Liberty is typical only, so its arcs take twice the derate, for either part's macro
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test mode
if {$sdc_mode eq "func"} {
    # functional mode runs with scan off
    set_case_analysis 0 [get_ports scan_en]
    # and with both reset synchronizers in use
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
    # shift mode holds every scan flop on its scan input and every clock gate open
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# sample and sounding ports
set west_inputs [get_ports {smp_valid smp_data[*] smp_first smp_symbol[*] srs_valid srs_data[*] srs_entry[*] srs_prb[*] srs_last}]
set_input_delay {*}$core_outside -max 375 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 375 [get_ports {smp_ready srs_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {smp_ready srs_ready}]

# report port
set_output_delay {*}$core_outside -max 470 [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_input_delay {*}$core_outside -max 470 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]

# configuration ring
set ring_inputs [get_ports {ring_si ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_so]

# scan ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 200 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 200 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 200 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# scan controls reach both domains
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 200 $scan_controls
set_input_delay {*}$core_outside -min 0 $scan_controls
set_input_delay {*}$ring_outside -max 200 -add_delay $scan_controls
set_input_delay {*}$ring_outside -min 0 -add_delay $scan_controls

# resets
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$ring_outside 0 [get_ports rst_ring_n]

# both resets are asserted asynchronously and released through a reset_sync of their own clock, so they carry
# no hold check and every pin they reach is bounded to one period of that clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# smp_ready, srs_ready and rpt_valid are their port registers ANDed with the core reset synchronizer output,
# which asserts asynchronously, so that no transfer completes at the edge where a reset takes effect; the
# assertion must reach these ports within one core period
set reset_ports [get_ports {smp_ready srs_ready rpt_valid}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to $reset_ports

# ring and core crossings
# every signal between the domains is a four-phase request or acknowledge through sync_2ff, or the shadow or the
# status holding register, each loaded once for a request and then still until the ring side has seen the
# acknowledge low again; the bound keeps each within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
