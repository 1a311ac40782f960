set design pucch_rx
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir $::env(BUILD_DIR)

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set macro_libs [list $lib_dir/fakeram_256x64.lib]
set corner_tags {slow SS fast FF}

# cells the repairs may not use: flops without a scan twin, latches, other clock gates and the weak cells
set dont_use_cells {DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# constraints
set flow_sdc $root_dir/constraints/pucch_rx.sdc
# ports that a part's flow holds by case analysis on top of the constraints' flow mode, as port value pairs
set flow_case {}

# floorplan
# the outline frozen with the RTL, {width height} of the core in um: 3520 sites by 434 rows, so that the die with
# its margin is 1.6:1 on the site and row grid and the core less macros holds 7,999.7 um2 of standard cells with
# scan flops at 48.0%
set frozen_core {190.080 117.180}
# release 1.0's bank gap in um, which later netlists keep so that the banks, the M7 bands and the pins stay where
# release 1.0 put them for the top level
set frozen_gap 21.78
set frozen_pins pins_1.0.tcl
set frozen_bands {18.384 38.724 53.308 77.268 91.852 112.192}
set target_utilization 0.48
set aspect_ratio 1.6
set core_margin 2.16
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set site_width 0.054
set row_height 0.27

# rows beside a macro need 14 um for a tap, plus the halo
set least_strip 16.2
set least_gap 18.0

# grid banks in two rows, west to east, with their orientations, by the number of lanes
set bank_layout_6 {north {0 MY 1 R0 2 R0} south {5 R180 4 MX 3 MX}}
set bank_layout_8 {north {0 MY 1 R0 2 MY 3 R0} south {7 R180 6 MX 5 R180 4 MX}}

# units that stand west of the bank columns and east of them, beside the estimate banks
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
# tracks added to a third of the core width in the top-level bands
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
set xbar_bits 52
set input_bits 48
# lane l faces bank (5l + 2) mod LANES, the centre of the five banks it reads
proc facing_bank {lane lanes} { expr {(5 * $lane + 2) % $lanes} }
# instance names of the crossbar output and lane input registers; LANE stands for the lane number and the
# group captures the bit
set xbar_pattern {^u_gather\.g_lane\[LANE\]\.xbar_q\[(\d+)\]}
set input_pattern {^g_lane\[LANE\]\.u_lane\.lane_in\[(\d+)\]}
set slice_columns_xbar 4
set slice_columns_input 4
set slice_row_step 2

# placement
set place_density 0.62
# partial placement blockages, {x0 y0 x1 y1 max_density_percent} in um
set place_blockages {}
set place_seed 1

# clock trees
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 20
# each SRAM clock pin leads its G0 registers by this much at the slow corner, and by at least the second figure at
# the fast one, through a branch of its own from an earlier tap of the tree. The nearest few taps between the two
# figures of the window ahead of the target are tried with each drive of the pin buffer, since the branch with its
# clock gate takes at least the first.
set sram_lead 60
set sram_lead_fast 30
set sram_tap_window {60 150}
set sram_tap_tries 8
set sram_tap_cell BUFx6f_ASAP7_75t_L
set sram_lead_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10

# routing at global route and after
# the stage goes on to detailed routing only if every clock's worst setup slack at global route is above the limit.
# The bounds between the clocks and the ports form a group of their own, which the flow's mode times more tightly
# than any sign-off mode.
set route_adjustment 0.25
set route_wns_limit -15

# SLVT cells, in percent of the standard cells without fill and taps
set slvt_share_max 32

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# scan
set scan_chains 16
set ring_chain 15
set max_chain_length 700

# stage databases
proc stage_db {stage} { return $::build_dir/$stage/$::design.odb }
proc stage_def {stage} { return $::build_dir/$stage/$::design.def }

# the SRAM Liberty is typical only, and a library is read only once under its name, so every corner after the first
# reads a copy under a name of its own
proc macro_libs {corner first} {
    if {$corner eq $first} { return $::macro_libs }
    set copies {}
    file mkdir $::build_dir/libs
    foreach lib $::macro_libs {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {![regsub {^(\s*library\s*\(\s*)(\w+)} $text "\\1\\2_$corner" text]} { error "$lib has no library name" }
        set copy $::build_dir/libs/[file rootname [file tail $lib]]_$corner.lib
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        lappend copies $copy
    }
    return $copies
}

proc load_libraries {{corners slow}} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set tag [dict get $::corner_tags $corner]
        set libs {}
        foreach vt {LVT RVT SLVT} {
            lappend libs \
                $::lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                $::lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
                $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        lappend libs {*}[macro_libs $corner [lindex $corners 0]]
        foreach lib $libs {
            if {[llength $corners] > 1} { read_liberty -corner $corner $lib } else { read_liberty $lib }
        }
    }
}

# stages that read a database with clock trees, the ECO's among them
set tree_stages {cts route finish eco_setup eco_hold eco_finish eco_spare eco_spare_finish eco_rehearsal eco_rehearsal_finish \
    eco_n_floor eco_n_floor_finish eco_capture eco_capture_finish}

# the stage whose layout is handed over, which FINAL_STAGE can name
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "eco_capture_finish"}]

# the port budgets count from the mean clock arrival once the trees stand, so the SDC is read with the flag set
proc load_stage {stage {corners slow}} {
    load_libraries $corners
    read_db [stage_db $stage]
    set ::clock_tree_built [expr {$stage in $::tree_stages}]
    read_flow_sdc
    source $::platform_dir/setRC.tcl
    set_layer_rc_top
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
        set_wire_rc -clock -layer $::clock_wire_layer
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use_cells
}

proc read_flow_sdc {} {
    read_sdc $::flow_sdc
    foreach {port value} $::flow_case { set_case_analysis $value [get_ports $port] }
}

# the platform gives M8 and M9 no resistance, which stops any drop analysis, so they take the extraction rules' values
proc set_layer_rc_top {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# the timing models' library of a corner: the cell is pucch_rx in either part, and the library names the part
proc view_library {corner} {
    return [expr {$::grade eq "" ? $::design : "${::design}_$::grade"}]_$corner
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db [stage_db $stage]
    write_def [stage_def $stage]
}

# a scan flop with only QN takes the place of each plain rising-edge flop of the same drive
proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} { return "" }
    return SDFHx${drive}_ASAP7_75t_$vt
}

proc matches_any {patterns name} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# odb keeps the escapes of the netlist's flattened names
proc plain_name {object} { string map {\\ ""} [$object getName] }

# the outer halves of a memory built of stacked macros: half_order names the halves from the lane band outward, and
# a part without it has one macro a memory
proc outer_half {name} {
    if {![info exists ::half_order]} { return 0 }
    foreach half [lrange $::half_order 1 end] {
        if {[string match *.$half $name]} { return 1 }
    }
    return 0
}

# the other halves of a memory, given the half next to the lane band
proc outer_halves {block inst} {
    if {![info exists ::half_order]} { return {} }
    set near [lindex $::half_order 0]
    set name [$inst getName]
    if {![regsub "\\.$near\$" $name "" stem]} { error "[plain_name $inst] is not a $near half" }
    set found {}
    foreach half [lrange $::half_order 1 end] {
        set other [$block findInst $stem.$half]
        if {$other eq "NULL"} { error "no $half half beside [plain_name $inst]" }
        lappend found $other
    }
    return $found
}

# grid banks by index, and the two estimate banks; of stacked halves the one next to the lane band stands for its bank
proc find_banks {block} {
    set banks [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [plain_name $inst]
        if {[regexp {u_snd_bank|u_est_bank} $name] || [outer_half $name]} continue
        if {[regexp {u_bank\[(\d+)\]} $name -> index] || [regexp {\[(\d+)\][^\[]*u_bank} $name -> index]} {
            dict set banks $index $inst
        } else {
            error "macro $name is neither a grid bank nor an estimate bank"
        }
    }
    return $banks
}

# the unit of a pin is the first level of its flat name
proc unit_of {pin_name} {
    set name [string map {\\ ""} $pin_name]
    if {[string first . $name] < 0} { return top }
    regsub {^(g_lane)\[\d+\]$} [lindex [split $name .] 0] {\1} unit
    return $unit
}

# setup paths within a margin of failing, counted by the units they start and end in
proc report_timing_by_unit {file margin {count 5000}} {
    set table [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        set from [unit_of [get_full_name [get_property $path startpoint]]]
        set to [unit_of [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        set key "$from -> $to"
        if {![dict exists $table $key]} { dict set table $key [list 0 $slack] }
        lassign [dict get $table $key] paths worst
        dict set table $key [list [incr paths] [expr {min($worst, $slack)}]]
    }
    set out [open $file w]
    puts $out [format "%-40s %8s %10s" "start -> end unit" endpoints "worst ps"]
    puts $out [format "%-40s %8d" "(endpoints within $margin ps)" [tcl::mathop::+ {*}[lmap {key value} $table { lindex $value 0 }]]]
    foreach {key value} [lsort -stride 2 -index {1 1} -real $table] {
        puts $out [format "%-40s %8d %10.1f" $key {*}$value]
    }
    close $out
}

# extracted parasitics for the timer, once the stage's database and DEF are written, since extraction drops the
# router's patches
proc time_routed {stage} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$stage/$::design.spef
    read_spef $::build_dir/$stage/$::design.spef
}

# instances added since a dict of names was taken, such as the buffers of a hold repair
proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

proc added_instances {before} {
    set added [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { dict set added [$inst getName] 1 }
    }
    return $added
}

# worst slack of each path group in one scene, setup or hold
proc group_slacks {scene delay} {
    with_output_to_variable text [list report_checks -path_delay $delay -scene $scene -format end -group_path_count 1]
    set found [dict create]
    set group ""
    foreach line [split $text \n] {
        if {[regexp {group (.+)$} $line -> name]} { set group [string trim $name] }
        if {$group ne "" && ![dict exists $found $group] && [regexp {(-?[\d.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict set found $group $slack
        }
    }
    return $found
}

proc report_group_slacks {file scenes} {
    set out [open $file w]
    puts $out [format "%-8s %-6s %-20s %10s" check corner group "slack ps"]
    foreach scene $scenes {
        foreach delay {max min} {
            dict for {group slack} [group_slacks $scene $delay] {
                puts $out [format "%-8s %-6s %-20s %10.2f" [expr {$delay eq "max" ? "setup" : "hold"}] $scene $group $slack]
            }
        }
    }
    close $out
}

# share of SLVT among the standard cells
proc report_vt_share {file} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set out [open $file w]
    dict for {vt count} $counts { puts $out [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]] }
    close $out
}

# every endpoint timed and every port constrained, or the stage fails
proc require_constrained {file} {
    check_setup -verbose > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {Warning} $text]} { error "constraints leave gaps, see $file" }
}

# the part at 1.2 GHz (GRADE=1200) takes its own settings from flow/settings_GRADE.tcl over the ones above
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
if {$grade ne ""} {
    source [file join $flow_dir settings_$grade.tcl]
}
