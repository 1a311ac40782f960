source [file join [file dirname [info script]] settings.tcl]

load_stage global_place

set block [ord::get_db_block]

# clock domain of a net, through buffers, inverters and clock gates back to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# flops in the fan-in of a net, a few gates deep
proc fanin_flops {net depth} {
    set found {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { return [list $inst] }
    if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[fanin_flops [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

# scan flops by domain
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk_core clk_ring}} { error "[$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
    dict set domain_of [$inst getName] $port
}

# first stages of synchronizers, and the other flops whose data comes from the other domain
set first_stages [dict create]
foreach {port flops} $domains {
    foreach inst $flops {
        foreach from [fanin_flops [[$inst findITerm D] getNet] 3] {
            if {[dict exists $domain_of [$from getName]] && [dict get $domain_of [$from getName]] ne $port} {
                dict set first_stages [$inst getName] 1
            }
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# one strip of flops, north along its west half and back south along its east half, so that both ends of the
# chain lie near the south edge where the scan ports are
proc strip_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

# chains: the core flops in vertical strips of equal count, the ring flops on the last chain
set core_flops [dict get $domains clk_core]
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set ring_flops [dict get $domains clk_ring]
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [strip_order [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend chains [strip_order $ring_flops]
if {$ring_chain != [llength $chains] - 1} { error "the ring chain must be the last" }

# no chain ends on a synchronizer's first stage, whose output must feed its second stage alone
proc clear_end {chain} {
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {![dict exists $::first_stages [[lindex $chain $last] getName]]} break
    }
    if {$last < 0} { error "a chain of synchronizer first stages only" }
    concat [lreplace $chain $last $last] [list [lindex $chain $last]]
}
set chains [lmap chain $chains { clear_end $chain }]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# the RTL ties scan_out low, through a buffer or straight from a tie cell
proc drive_scan_out {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    set driver [expr {$old eq "NULL" ? "NULL" : [$old getFirstOutput]}]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $old
        if {$old ne "NULL"} { $bterm disconnect }
        $bterm connect $net
    }
    if {$tie_net eq "NULL"} return
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[$tie_net getFirstOutput] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

# stitch
file mkdir $build_dir/scan_stitch
set report [open $build_dir/scan_stitch/chains.rpt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net $inst QN]
    }
    drive_scan_out "scan_out\[$index\]" $previous
    set domain [dict get $domain_of [[lindex $chain 0] getName]]
    puts $report [format "chain %2d %-9s %4d flops, first %s, last %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
foreach chain $chains {
    if {[llength $chain] > $max_chain_length} { puts $report "chain [lsearch -exact $chains $chain] is longer than $max_chain_length flops" }
}
puts $report "flops that take data from the other domain, kept off chain ends: [dict size $first_stages]"
close $report

# with the chains joined every endpoint is timed
require_constrained $build_dir/scan_stitch/check_setup.rpt

save_stage scan_stitch
