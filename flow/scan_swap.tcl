source [file join [file dirname [info script]] settings.tcl]

load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# the twin has two pins more, so the flop is built anew under its own name and the old one removed
proc swap_to_twin {inst master} {
    set block [$inst getBlock]
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set new_iterm [$twin findITerm $pin]
        if {$new_iterm eq "NULL"} { error "$name: [$master getName] has no pin $pin" }
        $new_iterm connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    return $twin
}

# swap every plain flop for its scan twin, scan enable joined at once
set swapped [dict create]
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} { lappend unswapped $inst }
        continue
    }
    set inst [swap_to_twin $inst [$db findMaster $twin]]
    [$inst findITerm SE] connect $scan_enable
    dict incr swapped $twin
}

# flops left plain must be the reset synchronizers, whose clears come straight from a reset port
set reset_ports {rst_core_n rst_ring_n}
foreach inst $unswapped {
    set from_reset 0
    foreach pin {RESETN SETN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach bterm [[$iterm getNet] getBTerms] {
            if {[$bterm getName] in $reset_ports} { set from_reset 1 }
        }
    }
    if {!$from_reset} { error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin and is no reset synchronizer" }
}

file mkdir $build_dir/scan_swap
set report [open $build_dir/scan_swap/swap.rpt w]
dict for {master count} $swapped { puts $report [format "%-24s %6d" $master $count] }
puts $report [format "%-24s %6d" "reset synchronizer flops" [llength $unswapped]]
close $report

save_stage scan_swap
