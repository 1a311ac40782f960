source [file join [file dirname [info script]] settings.tcl]

load_stage slice_place

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, a mesh on M5 and M6, straps on M7 outside the reserved bands, M8 and M9 on top; the M9
# straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$mesh_m5
add_pdn_stripe -grid core -layer M6 {*}$mesh_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M8 {*}$strap_m8
add_pdn_stripe -grid core -layer M9 {*}$strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 cuts stand closer than the rules allow
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
# and the default V8 cuts break the GDS wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macros
# the SRAM supplies are M4 stripes, reached from the M5 mesh
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# planted faults
# make check-grid-fault runs the stage with PDN_FAULT set, into a folder of its own so that the stage's outputs stay
# as they are: macro_cut takes out the M4-M5 vias over the macro named in PDN_FAULT_MACRO, and pin_off takes that
# macro's VDD pin off the net
set fault [expr {[info exists ::env(PDN_FAULT)] ? $::env(PDN_FAULT) : ""}]
set stage [expr {$fault eq "" ? "pdn" : "grid_fault/$fault"}]
if {$fault ne ""} {
    set macro_name $::env(PDN_FAULT_MACRO)
    set macro NULL
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [plain_name $inst] eq $macro_name} { set macro $inst }
    }
    if {$macro eq "NULL"} { error "no macro $macro_name to plant the $fault fault on" }
    switch $fault {
        macro_cut {
            set m4 [$tech findLayer M4]
            set m5 [$tech findLayer M5]
            set box [$macro getBBox]
            set cuts 0
            foreach net_name {VDD VSS} {
                foreach swire [[$block findNet $net_name] getSWires] {
                    foreach sbox [$swire getWires] {
                        if {![$sbox isVia]} continue
                        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                        if {[$via getBottomLayer] ne $m4 || [$via getTopLayer] ne $m5} continue
                        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] \
                            && [$sbox yMax] <= [$box yMax]} {
                            odb::dbSBox_destroy $sbox
                            incr cuts
                        }
                    }
                }
            }
            if {!$cuts} { error "no M4-M5 vias over $macro_name to take out" }
            puts "planted fault: $cuts M4-M5 vias taken out over $macro_name"
        }
        pin_off {
            [$macro findITerm VDD] disconnect
            puts "planted fault: pin VDD of $macro_name taken off its net"
        }
        default { error "PDN_FAULT is macro_cut or pin_off, not $fault" }
    }
}

# pdngen cuts its straps at the reserved bands' M7 obstructions; nothing of the grid may remain there
set m7 [$tech findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { lappend bands [list [$box xMin] [$box xMax]] }
}
if {![llength $bands]} { error "no reserved M7 bands in the floorplan" }
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layers [list [$via getTopLayer] [$via getBottomLayer]]
            } else {
                set layers [list [$sbox getTechLayer]]
            }
            if {$m7 ni $layers} continue
            foreach band $bands {
                lassign $band x0 x1
                if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0} {
                    error "[$net getName] has M7 at x [expr {double([$sbox xMin]) / $dbu}] in a reserved band"
                }
            }
        }
    }
}

# a check's faults one a line, then the first few in the error that stops the stage
proc stop_on_faults {check faults {note ""}} {
    if {![llength $faults]} return
    foreach line $faults { puts "supply fault: $line" }
    set message "$check: [join [lrange $faults 0 3] {, }]"
    if {[llength $faults] > 4} { append message " and [expr {[llength $faults] - 4}] more" }
    if {$note ne ""} { append message ", $note" }
    error $message
}

# supply pins
# every POWER pin of every instance, placed or not, on VDD and every GROUND pin on VSS, and every instance with both
set supply_nets {POWER VDD GROUND VSS}
dict for {type net_name} $supply_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne $type} { error "$net_name is not a $type net" }
}
set supply_pins [dict create]
set faults {}
set pins 0
set instances 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
        set found {}
        foreach mterm [$master getMTerms] {
            if {[dict exists $supply_nets [$mterm getSigType]]} { lappend found [$mterm getName] [$mterm getSigType] }
        }
        dict set supply_pins $master_name $found
    }
    set types {}
    foreach {pin type} [dict get $supply_pins $master_name] {
        set net [[$inst findITerm $pin] getNet]
        set net_name [dict get $supply_nets $type]
        if {$net eq "NULL"} {
            lappend faults "pin $pin of [plain_name $inst] is not on $net_name but on no net"
        } elseif {[$net getName] ne $net_name} {
            lappend faults "pin $pin of [plain_name $inst] is not on $net_name but on [$net getName]"
        }
        lappend types $type
        incr pins
    }
    foreach type {POWER GROUND} {
        if {$type ni $types} { lappend faults "[plain_name $inst] ($master_name) has no $type pin" }
    }
    incr instances
    if {[$master isBlock]} { incr macros }
}
stop_on_faults "supply pins" $faults
puts "supply pins: $pins POWER and GROUND pins of $instances instances, $macros of them macros, all on VDD and VSS"

# supply grid
# each net in one piece from its M9 pins, with the supply pins of every placed instance on it. Cells without a place
# are passed by. The check runs without -floorplanning, which would also pass by placed cells that are not fixed, and
# without -fed_at_ports, which would take two pieces that each reach an M9 pin as one.
file mkdir $build_dir/$stage
set placed 0
foreach inst [$block getInsts] { if {[$inst isPlaced]} { incr placed } }
set categories [lmap category [$block getMarkerCategories] { $category getName }]
set faults {}
foreach net_name {VDD VSS} {
    set report $build_dir/$stage/${net_name}_grid.rpt
    file delete $report
    if {![catch {check_power_grid -net $net_name -error_file $report} message]} continue
    set text ""
    if {[file exists $report]} {
        set channel [open $report]
        set text [read $channel]
        close $channel
    }
    set cut_off [regexp -all -inline {violation type: Unconnected instance\s+srcs: inst:(\S+)} $text]
    if {![llength $cut_off]} { lappend faults "$net_name is not one piece from its M9 pins ($message)" }
    foreach {match name} $cut_off { lappend faults "[string map {\\ ""} $name] is cut off from $net_name" }
}
# check_power_grid leaves a marker category in the block even when it finds nothing, so the one it adds is taken out
# again to save the database as pdngen left it
foreach category [$block getMarkerCategories] {
    if {[$category getName] ni $categories} { odb::dbMarkerCategory_destroy $category }
}
stop_on_faults "supply grid" $faults "see $build_dir/$stage"
puts "supply grid: VDD and VSS each in one piece from M9, with the supply pins of all $placed placed instances"

save_stage $stage
