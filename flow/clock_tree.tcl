# clock tree procs, shared by the tree stage and its report

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc sram_macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    if {![llength $found]} { error "no SRAM macros in the block" }
    return $found
}

# the clock gate that drives a macro's clock pin, directly or through the pin buffer of its branch
proc sram_gate {sram} {
    set net [[$sram findITerm clk] getNet]
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![string match BUF* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    error "the clock pin of [plain_name $sram] is not driven by a clock gate"
}

# data inputs of a macro, as timing pins
proc sram_data_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "direction == input"] {
        if {![string match */clk [get_full_name $pin]]} { lappend pins $pin }
    }
    return $pins
}

# registers that drive a macro's address, enable and write data, through any logic (G0)
proc sram_g0_registers {inst} {
    set block [$inst getBlock]
    set found {}
    foreach cell [get_fanin -to [sram_data_pins $inst] -startpoints_only -only_cells] {
        set name [get_full_name $cell]
        if {$name eq ""} continue
        set reg [find_inst $block $name]
        if {$reg eq "NULL" || [[$reg getMaster] isBlock] || [$reg findITerm CLK] eq "NULL"} continue
        lappend found $reg
    }
    if {![llength $found]} { error "no G0 registers found for [plain_name $inst]" }
    return $found
}

# the net at the root of a clock net, through buffers and inverters, and through clock gates if asked
proc clock_root {net {through_gates 0}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {$through_gates && [string match ICG* $master]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            return $net
        }
        if {$net eq "NULL"} { return NULL }
    }
    return NULL
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# mid-point of early and late arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        error "no rising clock arrival at $pin in scene $scene"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# mean and least lead of an SRAM clock pin over its G0 registers in one scene
proc sram_lead_of {sram registers scene} {
    set at [clock_arrival "[plain_name $sram]/clk" $scene]
    set leads [lmap reg $registers { expr {[clock_arrival "[plain_name $reg]/CLK" $scene] - $at} }]
    list [mean $leads] [tcl::mathfunc::min {*}$leads]
}

# register clock pins of a clock, clock gates and macros left out, as the port budgets count them
proc tree_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [lindex [get_cells -of_objects $pin] 0]
        set inst [find_inst [ord::get_db_block] [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        lappend sinks $pin
    }
    return $sinks
}

# insertion delay and skew of each clock at each corner, the SRAM leads and the hold buffers, failing where the
# trees can't be read
proc report_clock_tree {file scenes {hold_buffers {}} {sram_hold_buffers {}}} {
    set block [ord::get_db_block]
    set out [open $file w]
    puts $out [format "%-10s %-6s %7s %7s %7s %7s %7s %7s" clock corner sinks buffers "min ps" "mean ps" "max ps" "skew ps"]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { close $out; error "clock $name has no port net" }
        set buffers 0
        foreach net [$block getNets] {
            if {[clock_root $net 1] ne [$port getNet]} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} { incr buffers }
        }
        if {$buffers == 0} { close $out; error "clock $name has no tree" }
        set sinks [tree_sinks $clock]
        if {![llength $sinks]} { close $out; error "clock $name reaches no register" }
        foreach scene $scenes {
            set arrivals [lmap pin $sinks { clock_arrival [get_full_name $pin] $scene }]
            set least [tcl::mathfunc::min {*}$arrivals]
            set most [tcl::mathfunc::max {*}$arrivals]
            if {$most <= 0} { close $out; error "clock $name is ideal in scene $scene" }
            puts $out [format "%-10s %-6s %7d %7d %7.1f %7.1f %7.1f %7.1f" $name $scene [llength $sinks] $buffers \
                $least [mean $arrivals] $most [expr {$most - $least}]]
        }
    }
    puts $out ""
    puts $out [format "%-28s %-34s %-6s %7s %9s %9s %9s" "SRAM" gate corner G0 "pin ps" "lead ps" "least ps"]
    foreach sram [sram_macros $block] {
        if {[catch {sram_gate $sram} gate]} { close $out; error $gate }
        set registers [sram_g0_registers $sram]
        foreach scene $scenes {
            lassign [sram_lead_of $sram $registers $scene] mean least
            if {$least <= 0} { close $out; error "the clock pin of [plain_name $sram] lags a G0 register in scene $scene" }
            puts $out [format "%-28s %-34s %-6s %7d %9.1f %9.1f %9.1f" [plain_name $sram] [plain_name $gate] $scene \
                [llength $registers] [clock_arrival "[plain_name $sram]/clk" $scene] $mean $least]
        }
    }
    # the lead covers the macros' input hold, so no hold buffer may stand at an SRAM input
    set held {}
    foreach sram [sram_macros $block] {
        foreach iterm [$sram getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
                lappend held "[plain_name $sram]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts $out ""
    puts $out "hold buffers at SRAM inputs, by name: [llength $held]"
    if {[llength $held]} { close $out; error "hold buffers drive SRAM inputs: [join [lrange $held 0 9]]" }
    if {$hold_buffers ne ""} {
        puts $out ""
        puts $out "hold buffers $hold_buffers, at SRAM inputs $sram_hold_buffers"
    }
    close $out
}
