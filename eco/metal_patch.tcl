source [file join [file dirname [info script]] metal_settings.tcl]

set stage $::env(STAGE)
set base $::env(METAL_BASE)
set patch $::env(METAL_PATCH)
file mkdir $build_dir/$stage
load_eco_stage $base slow func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt_suffix {_ASAP7_75t_(L|R|SL)$}

proc microns {value} { format %.2f [expr {double($value) / $::dbu}] }

# the patch
set changes {}
set channel [open $patch]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} continue
    set words [regexp -all -inline {\S+} $text]
    switch -- [lindex $words 0] {
        disconnect - open {
            if {[llength $words] != 2} { error "$patch:$number: [lindex $words 0] takes one instance" }
        }
        gate {
            if {[llength $words] < 3} { error "$patch:$number: gate takes a cell and its pins" }
            foreach pair [lrange $words 2 end] {
                if {![regexp {^[^=]+=[^=]+$} $pair]} { error "$patch:$number: $pair is not PIN=NET" }
            }
        }
        default { error "$patch:$number: unknown change [lindex $words 0]" }
    }
    lappend changes [list $number $text $words]
}
close $channel
if {![llength $changes]} { error "$patch holds no change" }

# the database keeps the escapes of the flattened names, so a patch may give a name with them or without
proc find_object {kind name} {
    set plain [string map {\\ ""} $name]
    foreach form [list $name [regsub -all {[][]} $plain {\\&}] $plain] {
        set object [$::block find$kind $form]
        if {$object ne "NULL"} { return $object }
    }
    return NULL
}

proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set iterm
    }
}

proc pin_name {iterm} { [$iterm getMTerm] getName }

proc net_name {net} { expr {$net eq "NULL" ? "open" : [$net getName]} }

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no position for [[$iterm getInst] getName]/[pin_name $iterm]" }
    list $x $y
}

proc net_pin_places {net} {
    set places {}
    foreach iterm [$net getITerms] { lappend places [iterm_xy $iterm] }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend places [list $x $y] }
    }
    return $places
}

proc nearest {x y places} {
    set best ""
    foreach place $places {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

# a flop's output stays on a chain whose scan-in it reaches through repeaters, such as the hold delay cells
proc reaches_scan_in {net {depth 0}} {
    if {$net eq "NULL" || $depth > 4} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[pin_name $iterm] eq "SI" && [get_property [get_lib_cells */[$master getName]] is_sequential]} { return 1 }
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            if {[reaches_scan_in [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

# a spare is free while its output is open and no earlier line has taken it
proc is_free {inst} {
    if {[dict exists $::used $inst]} { return 0 }
    foreach iterm [signal_iterms $inst] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

# spare cells and groups, and the spares free at the start
set used [dict create]
set spares [dict create]
set group_boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d\d)_\w+$} [$inst getName] -> group]} continue
    set master [[$inst getMaster] getName]
    if {![regexp "^(.+)$vt_suffix" $master -> type vt]} { error "spare [$inst getName] has no threshold voltage: $master" }
    if {[is_free $inst]} { dict set spares $inst [list $group $type $vt] }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $group_boxes $group]} {
        lassign [dict get $group_boxes $group] x0 y0 x1 y1
        set edges [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
            [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
    dict set group_boxes $group $edges
}
set tie_nets [dict create]
foreach group [dict keys $group_boxes] {
    set net [$block findNet spare_g${group}_lo0]
    if {$net ne "NULL"} { dict set tie_nets $group $net }
}
if {![dict size $tie_nets]} { error "no spare group with a tie net in $base" }

set log [open $build_dir/$stage/eco.rpt w]
puts $log "base $base, patch $patch"


set touched [dict create]
set created {}
foreach change $changes {
    lassign $change number text words
    puts $log "\nline $number: $text"

    # an opened gate keeps its inputs on their nets, so that those nets keep their wiring
    set kind [lindex $words 0]
    if {$kind in {disconnect open}} {
        set name [lindex $words 1]
        set inst [find_object Inst $name]
        if {$inst eq "NULL"} { error "$patch:$number: no instance $name" }
        if {![$inst isCore] || [[$inst getMaster] isBlock]} {
            error "$patch:$number: $name is not a gate that a patch may $kind"
        }
        # data inputs onto the nearest group's tie net and outputs open, clock and scan pins kept
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        dict for {group net} $tie_nets {
            set distance [box_distance [dict get $group_boxes $group] $x $y]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
        lassign $best distance tie
        set master [[$inst getMaster] getName]
        set sequential [get_property [get_lib_cells */$master] is_sequential]
        set tied {}
        set opened {}
        set kept {}
        foreach iterm [signal_iterms $inst] {
            set pin [pin_name $iterm]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$kind eq "open" || [get_property [get_lib_pins */$master/$pin] is_clock] || ($sequential && $pin in {SI SE})} {
                    lappend kept "$pin ([net_name $net])"
                    continue
                }
                if {$net eq $tie} continue
                if {$net ne "NULL"} {
                    $iterm disconnect
                    dict set touched $net 1
                }
                $iterm connect $tie
                dict set touched $tie 1
                lappend tied "$pin ([net_name $net])"
            } elseif {$net ne "NULL"} {
                if {$sequential && [reaches_scan_in $net]} {
                    lappend kept "$pin ([net_name $net])"
                    continue
                }
                $iterm disconnect
                dict set touched $net 1
                lappend opened "$pin ([net_name $net])"
            }
        }
        puts $log "  [$inst getName] $master at ([microns [lindex [$inst getLocation] 0]], [microns [lindex [$inst getLocation] 1]]) um"
        if {[llength $tied]} { puts $log "  tied to [$tie getName], [microns $distance] um from its group: [join $tied {, }]" }
        puts $log "  left open: [expr {[llength $opened] ? [join $opened {, }] : {none}}]"
        if {[llength $kept]} { puts $log "  kept: [join $kept {, }]" }
        continue
    }

    # a new gate on a spare of the patch's threshold voltage where one is free, of any other where none is
    set cell [lindex $words 1]
    set wanted_vt ""
    set type $cell
    regexp "^(.+)$vt_suffix" $cell -> type wanted_vt
    set sample ""
    foreach vt {L R SL} {
        set sample [[ord::get_db] findMaster ${type}_ASAP7_75t_$vt]
        if {$sample ne "NULL"} break
    }
    if {$sample eq "NULL"} { error "$patch:$number: no cell $cell in the kit" }
    # pins and nets, new nets created
    set pins [dict create]
    set outputs 0
    foreach pair [lrange $words 2 end] {
        lassign [split $pair =] pin name
        set mterm [$sample findMTerm $pin]
        if {$mterm eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK}} { error "$patch:$number: $type has no pin $pin" }
        if {[dict exists $pins $pin]} { error "$patch:$number: pin $pin named twice" }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
        set net [find_object Net $name]
        if {$net eq "NULL"} {
            if {![string match spare* $name]} { error "$patch:$number: no net $name, and a new net must begin with spare" }
            set net [odb::dbNet_create $block $name]
            lappend created $name
            puts $log "  created net $name"
        } elseif {[$net isSpecial]} {
            error "$patch:$number: $name is a supply net"
        }
        dict set pins $pin $net
    }
    if {!$outputs} { error "$patch:$number: the gate drives no net" }

    # free spares of the type
    set candidates {}
    dict for {inst entry} $spares {
        lassign $entry group spare_type vt
        if {$spare_type eq $type && [is_free $inst]} { lappend candidates [list $inst $vt] }
    }
    if {$wanted_vt ne ""} {
        set matching [lmap candidate $candidates { if {[lindex $candidate 1] ne $wanted_vt} continue; set candidate }]
        if {[llength $matching]} {
            set candidates $matching
        } else {
            puts $log "  no free $type of $wanted_vt, any threshold voltage taken"
        }
    }
    if {![llength $candidates]} { error "$patch:$number: no free spare $type left" }

    # the spare nearest the pins of its nets
    set best ""
    set pin_places [dict create]
    dict for {pin net} $pins { dict set pin_places $pin [net_pin_places $net] }
    foreach candidate $candidates {
        set inst [lindex $candidate 0]
        set cost 0
        set parts {}
        dict for {pin net} $pins {
            lassign [iterm_xy [$inst findITerm $pin]] x y
            set distance [nearest $x $y [dict get $pin_places $pin]]
            if {$distance eq ""} {
                lappend parts "$pin -"
            } else {
                incr cost $distance
                lappend parts "$pin [microns $distance]"
            }
        }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst $parts] }
    }
    lassign $best cost inst parts
    dict set used $inst $number
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            dict set touched $old 1
        }
        $iterm connect $net
        dict set touched $net 1
    }
    lassign [$inst getLocation] x y
    puts $log "  [$inst getName] [[$inst getMaster] getName] at ([microns $x], [microns $y]) um,\
        [microns $cost] um from its nets' pins ([join $parts {, }])"
    puts $log "  [join [lmap {pin net} $pins { string cat $pin = [$net getName] }] { }]"
}

# drivers of the nets that changed
set faults {}
set emptied {}
foreach net [dict keys $touched] {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers == 0 && $loads == 0} {
        lappend emptied [$net getName]
        continue
    }
    if {$drivers != 1} { lappend faults "[$net getName] has $drivers drivers" }
}
if {[llength $faults]} {
    puts $log "\n[join $faults \n]"
    close $log
    error "nets without exactly one driver: [llength $faults], see $build_dir/$stage/eco.rpt"
}


# the log's part of the patch
set by_type [dict create]
dict for {inst entry} $spares {
    lassign $entry group type
    if {![dict exists $by_type $type]} { dict set by_type $type {0 0} }
    lassign [dict get $by_type $type] taken left
    if {[dict exists $used $inst]} {
        incr taken
    } elseif {[is_free $inst]} {
        incr left
    }
    dict set by_type $type [list $taken $left]
}

puts $log "\n[listing {nets created} $created]"
puts $log [listing "nets left with no pin" $emptied]
puts $log "\nspares by type: used, left free"
foreach type [lsort [dict keys $by_type]] {
    lassign [dict get $by_type $type] taken left
    puts $log [format "  %-10s %3d %5d" $type $taken $left]
}
close $log

# the patched layout with every wire still in place, and the nets whose pins changed
write_def [metal_file patched.def]
set channel [open [metal_file touched.txt] w]
foreach net [dict keys $touched] { puts $channel [$net getName] }
close $channel
