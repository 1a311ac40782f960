lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# slow corner, LVT first
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
# the part's SRAM macro
read_liberty $lib_dir/$::env(SRAM_CELL).lib
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# flops without a scan twin, latches, and the platform's weak cells
set_dont_use {DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# registers pair by name with the RTL until the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart only as groups of cells, so names carry their unit
set_keep_hierarchy -all -across

read_rtl -top pucch_rx {*}$rtl_files
link_design pucch_rx
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/pucch_rx.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt

# cells by unit
# every name of the flat netlist starts with the path of its unit, and lanes are counted together
set counts [dict create]
set slvt 0
set total 0
set netlist [open $out_dir/pucch_rx.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    if {![string match *_ASAP7_75t_* $cell] && ![string match fakeram* $cell]} continue
    set unit [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
    regsub {^g_lane\[\d+\]$} $unit lanes unit
    dict incr counts $unit
    incr total
    if {[string match *_ASAP7_75t_SL $cell]} { incr slvt }
}
close $netlist
set report [open $out_dir/cells_by_unit.rpt w]
foreach unit [lsort [dict keys $counts]] { puts $report [format "%-24s %7d" $unit [dict get $counts $unit]] }
puts $report [format "%-24s %7d" total $total]
puts $report [format "%-24s %7d (%.1f%%)" slvt $slvt [expr {100.0 * $slvt / $total}]]
close $report
