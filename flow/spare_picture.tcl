# layout picture of a stage with its spare groups marked: PICTURE_STAGE names the stage, PICTURE_FILE the PNG
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(PICTURE_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage/$design.def

# box of each group
set block [ord::get_db_block]
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                     [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
    dict set boxes $group $box
}
if {[dict size $boxes] == 0} { error "no spare group in $build_dir/$stage/$design.def" }

# the batch picture cannot highlight instances, so each group is drawn as a shape of a net of its own on M9, 1 um
# larger than the group on every side to show at the size of the whole layout. The net lives only in memory.
set marks [odb::dbSWire_create [odb::dbNet_create $block spare_marks] ROUTED]
[$marks getNet] setSpecial
set mark_layer [[$block getTech] findLayer M9]
set pad [$block micronsToDbu 1.0]
dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbSBox_create $marks $mark_layer [expr {$x0 - $pad}] [expr {$y0 - $pad}] [expr {$x1 + $pad}] [expr {$y1 + $pad}] STRIPE
}

# every other layer and the supplies off, so that the cells stand as outlines behind the marks
set options {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M9"} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
foreach {control value} {Nets/Power false Nets/Ground false Blockages/Routing false {Instances/Physical/Fill cell} false
                         Misc/Instances/names false} {
    lappend options -display_option [list $control $value]
}
save_image -width 1500 {*}$options $::env(PICTURE_FILE)
puts "spare groups marked: [dict size $boxes]"
