# times the final netlist of the views with its SPEF under one hand-off SDC at one corner, in a session that has
# read nothing but the views and the kit's Liberty
set views_dir $::env(VIEWS_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design pucch_rx
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures {}

foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
read_liberty $lib_dir/$::env(SRAM_CELL).lib
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/$design.spef

# the SDC must stand alone
set channel [open $views_dir/$mode.sdc]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*source\M.*$} $sdc_text line]} { lappend failures "$mode.sdc sources another file: $line" }
if {[string match *signoff* $sdc_text]} { lappend failures "$mode.sdc names the sign-off tool" }
if {[info commands at_mean_arrival] ne ""} { lappend failures "the session already knows at_mean_arrival" }

# every warning while the SDC is read counts, such as a name that matches nothing
sta::redirect_string_begin
set read_error [catch {read_sdc $views_dir/$mode.sdc} message]
set read_text [sta::redirect_string_end]
if {$read_error} { lappend failures "$mode.sdc stops: $message" }
foreach line [split $read_text \n] {
    if {[regexp {Warning|Error} $line]} { lappend failures "$mode.sdc: [string trim $line]" }
}

# OpenSTA passes no rising edge through a clock gate whose test pin a case analysis holds at 1, which would leave
# every gated register untimed in shift mode, so the session holds the scan flops' enables at 1 instead and leaves
# the gates' test pins free. The spare flops' enables are tied low and stay so.
if {$mode eq "shift"} {
    set chained {}
    foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
        if {![string match spare* [get_full_name $cell]]} { lappend chained $cell }
    }
    set scan_enables [get_pins -of_objects $chained -filter "direction == input && name == SE"]
    if {[llength $scan_enables] == 0} { lappend failures "no scan flop enable found" }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
}

# one pin for each reference
foreach {name pattern} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
    set found [get_pins -quiet $pattern]
    if {[llength $found] != 1} { lappend failures "reference pin $pattern matches [llength $found] pins" }
}
if {[llength [regexp -all -inline {reference_pin} $sdc_text]] != 2} { lappend failures "$mode.sdc has not two reference pins" }

# every endpoint timed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} { lappend failures "check_setup: [lindex [split $setup_text \n] 0]" }

# the core clock at the part's period in this mode
set period [get_property [get_clocks clk_core] period]
if {abs($period - $::env(HANDOFF_PERIOD_PS)) > 0.001} {
    lappend failures [format "clk_core runs at %.1f ps in %s.sdc, not %s ps" $period $mode $::env(HANDOFF_PERIOD_PS)]
}

set setup [expr {[sta::worst_slack_cmd max]}]
set hold [expr {[sta::worst_slack_cmd min]}]
set ports [llength [get_ports *]]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "[llength $failures] faults in the hand-off constraints of $mode at $corner" }
puts [format "hand-off %s %s: %d ports, clk_core %.0f ps, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $mode $corner $ports $period [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
