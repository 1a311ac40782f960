source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
set supply_layer M9
set failures {}

# ports of the final netlist
set declarations {}
set ports [dict create]
set channel [open $views_dir/$design.v]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
        lappend declarations [string trim $line] $name
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
        }
    } elseif {[dict size $ports] && [string trim $line] ne ""} {
        break
    }
}
close $channel
if {![dict size $ports]} { error "$views_dir/$design.v declares no ports" }

proc report_result {failures summary} {
    foreach failure $failures { puts "FAIL $failure" }
    if {[llength $failures]} { error "[llength $failures] faults in the views" }
    puts $summary
}

if {$::env(VIEW_CHECK) eq "abstract"} {
    read_lef $tech_lef
    read_lef $views_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { error "$views_dir/$design.lef holds no macro $design" }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

    # a pin for every port, and the supplies on the top layer
    set pins [dict create]
    foreach mterm [$master getMTerms] { dict set pins [$mterm getName] $mterm }
    dict for {port direction} $ports {
        if {![dict exists $pins $port]} { lappend failures "abstract: no pin $port"; continue }
        set pin_direction [string tolower [[dict get $pins $port] getIoType]]
        if {$pin_direction ne $direction} { lappend failures "abstract: $port is an $pin_direction, in the netlist an $direction" }
    }
    foreach {supply type} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $supply]} { lappend failures "abstract: no supply pin $supply"; continue }
        set mterm [dict get $pins $supply]
        if {[$mterm getSigType] ne $type} { lappend failures "abstract: $supply is [$mterm getSigType], not $type" }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        if {[lsort -unique $layers] ne $supply_layer} { lappend failures "abstract: $supply is on [lsort -unique $layers], not $supply_layer" }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name] && $name ni {VDD VSS}} { lappend failures "abstract: pin $name is no port" }
    }

    # reserved bands of the finished layout, from the blockages of its DEF
    set bands {}
    set channel [open [stage_def $final_stage]]
    while {[gets $channel line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
        if {[regexp "^\\s*- LAYER $reserved_layer RECT \\( (-?\\d+) -?\\d+ \\) \\( (-?\\d+) -?\\d+ \\)" $line -> x0 x1]} {
            lappend bands [list [expr {double($x0) / $def_dbu}] [expr {double($x1) / $def_dbu}]]
        }
        if {[string match "END BLOCKAGES*" $line]} break
    }
    close $channel
    if {![llength $bands]} { error "[stage_def $final_stage] has no $reserved_layer bands" }

    # nothing of the abstract on M7 over a band
    set blocked 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne $reserved_layer} continue
        incr blocked
        set x0 [expr {double([$box xMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        foreach band $bands {
            if {$x0 < [lindex $band 1] && $x1 > [lindex $band 0]} {
                lappend failures [format "abstract: %s obstruction at x %.3f to %.3f over the band at %.3f to %.3f" \
                    $reserved_layer $x0 $x1 {*}$band]
            }
        }
    }
    if {$blocked == 0} { lappend failures "abstract: nothing of $reserved_layer is blocked" }

    report_result $failures [format "abstract %s: %d pins for %d ports, VDD and VSS on %s, %d %s obstructions, none over the bands %s" \
        $design [expr {[dict size $pins] - 2}] [dict size $ports] $supply_layer $blocked $reserved_layer \
        [join [lmap band $bands { format "%.3f-%.3f" {*}$band }] ", "]]
} else {
    set tags {SS TT FF}
    define_corners {*}$tags
    foreach tag $tags { read_liberty -corner $tag $views_dir/${design}_$tag.lib }

    # every port in every model
    foreach tag $tags {
        if {[get_lib_cells -quiet [view_library $tag]/$design] eq ""} { lappend failures "$tag model: no cell $design"; continue }
        dict for {port direction} $ports {
            set pin [get_lib_pins -quiet [view_library $tag]/$design/$port]
            if {$pin eq ""} { lappend failures "$tag model: no pin $port"; continue }
            set pin_direction [get_property $pin direction]
            if {$pin_direction ne $direction} { lappend failures "$tag model: $port is an $pin_direction, in the netlist an $direction" }
        }
    }
    if {[llength $failures]} { report_result $failures "" }

    # minimum period of each clock pin, which a session with several corners loaded writes at the slow value
    set periods [dict create]
    foreach tag $tags {
        set channel [open $views_dir/${design}_$tag.lib]
        set pin ""
        set in_period 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set in_period 0 }
            if {[string match "*timing_type : minimum_period;*" $line]} { set in_period 1 }
            if {$in_period && [regexp {values\("(-?[\d.]+)"\)} $line -> value]} {
                dict set periods $pin $tag $value
                set in_period 0
            }
        }
        close $channel
    }
    if {![dict size $periods]} { lappend failures "no clock pin has a minimum period" }
    dict for {pin by_tag} $periods {
        if {[dict size $by_tag] != [llength $tags]} { lappend failures "$pin has a minimum period in [dict size $by_tag] of the models"; continue }
        lassign [lmap tag $tags { dict get $by_tag $tag }] slow typical fast
        if {!($fast < $typical && $typical < $slow)} {
            lappend failures [format "%s minimum period SS %.1f, TT %.1f, FF %.1f ps" $pin $slow $typical $fast]
        }
    }

    # clock-to-output through a wrapper around the model
    # both clocks share one period, so that every path starts at time 0 whichever clock it ends on
    set wrapper $build_dir/views_work/check_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module view_check ([join [dict values $declarations] {, }]);"
    foreach {declaration name} $declarations { puts $channel "  $declaration" }
    puts $channel "  $design block ([join [lmap name [dict values $declarations] { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel endmodule
    close $channel
    read_verilog $wrapper
    link_design view_check
    foreach clock {clk_core clk_ring} { create_clock -name $clock -period 10000 [get_ports $clock] }
    set_propagated_clock [all_clocks]
    foreach clock [all_clocks] { set_output_delay 0 -clock $clock -add_delay [all_outputs] }

    set clocked 0
    set worst [dict create]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set arrivals {}
        foreach tag $tags {
            set path [lindex [find_timing_paths -corner $tag -to $port -path_delay max] 0]
            if {$path ne ""} { lappend arrivals [get_property [lindex [get_property $path points] end] arrival] }
        }
        if {![llength $arrivals]} continue
        if {[llength $arrivals] != [llength $tags]} {
            lappend failures "$name has clock-to-output in [llength $arrivals] of the models"
            continue
        }
        incr clocked
        lassign $arrivals slow typical fast
        if {!($fast < $typical && $typical < $slow)} {
            lappend failures [format "%s clock-to-output SS %.1f, TT %.1f, FF %.1f ps" $name $slow $typical $fast]
        }
        foreach tag $tags arrival $arrivals {
            if {![dict exists $worst $tag] || $arrival > [lindex [dict get $worst $tag] 0]} { dict set worst $tag [list $arrival $name] }
        }
    }
    if {$clocked == 0} { lappend failures "no output has clock-to-output" }

    report_result $failures [format "models %s: %d ports in each of %s; minimum period %s; %d clocked outputs, latest %s" \
        $design [dict size $ports] [join $tags ", "] \
        [join [lmap {pin by_tag} $periods { format "%s %s ps" $pin [join [lmap value [dict values $by_tag] { format %.1f $value }] /] }] ", "] \
        $clocked [join [lmap tag $tags { format "%s %.1f ps (%s)" $tag {*}[dict get $worst $tag] }] ", "]]
}
