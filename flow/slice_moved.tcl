# tclsh flow/slice_moved.tcl SLICE.def LATER.def
# prints the number of slice registers whose place or orientation differs between the two layouts
source [file join [file dirname [info script]] settings.tcl]
lassign $argv reference_def later_def

proc components {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} { error "$file has no COMPONENTS section" }
    set found [dict create]
    foreach entry [split [string range $text $start $end] ";"] {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> name master status x y orient]} {
            dict set found [string map {\\ ""} $name] [list $x $y $orient $status]
        }
    }
    return $found
}

set before [components $reference_def]
set after [components $later_def]
set checked 0
set moved 0
set lanes_seen [dict create]
foreach name [dict keys $before] {
    set slice 0
    foreach pattern [list $xbar_pattern $input_pattern] {
        if {[regexp [string map {LANE (\\d+)} $pattern] $name -> lane]} {
            set slice 1
            dict set lanes_seen $lane 1
        }
    }
    if {!$slice} continue
    incr checked
    if {![dict exists $after $name]} {
        puts "missing $name"
        incr moved
        continue
    }
    lassign [dict get $before $name] x0 y0 orient0
    lassign [dict get $after $name] x1 y1 orient1 status1
    if {$x0 != $x1 || $y0 != $y1 || $orient0 ne $orient1} {
        puts "moved $name ($x0 $y0 $orient0) -> ($x1 $y1 $orient1)"
        incr moved
    } elseif {$status1 ne "FIXED"} {
        puts "unfixed $name"
        incr moved
    }
}
set expected [expr {[dict size $lanes_seen] * ($xbar_bits + $input_bits)}]
puts "slice registers $checked, moved $moved"
if {$checked != $expected} { puts "expected $expected slice registers"; exit 1 }
if {$moved} { exit 1 }
