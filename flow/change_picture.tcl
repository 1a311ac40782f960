# picture of a metal-only change: its changed nets' wiring and its used spares and tied gates over the cells, from
# the shapes that scripts/change_shapes.py lists (PICTURE_SHAPES) for the stage PICTURE_STAGE
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(PICTURE_STAGE)
source $::env(PICTURE_SHAPES)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage/$design.def

# the batch picture cannot highlight, so the wires and cells are drawn as shapes of nets of their own on M9 and M8,
# each wire at least 0.2 um wide and each cell 0.5 um larger on every side to show. The nets live only in memory.
set block [ord::get_db_block]
set tech [$block getTech]
set half [$block micronsToDbu 0.1]
set wires [odb::dbSWire_create [odb::dbNet_create $block change_wires] ROUTED]
[$wires getNet] setSpecial
set bounds {}
foreach shape $change_shapes {
    lassign $shape layer x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set x0 [expr {min($x0, $cx - $half)}]
    set x1 [expr {max($x1, $cx + $half)}]
    set y0 [expr {min($y0, $cy - $half)}]
    set y1 [expr {max($y1, $cy + $half)}]
    odb::dbSBox_create $wires [$tech findLayer M9] $x0 $y0 $x1 $y1 STRIPE
    lappend bounds $x0 $y0 $x1 $y1
}
set cells [odb::dbSWire_create [odb::dbNet_create $block change_cells] ROUTED]
[$cells getNet] setSpecial
set pad [$block micronsToDbu 0.5]
foreach name $change_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in $stage" }
    set box [$inst getBBox]
    odb::dbSBox_create $cells [$tech findLayer M8] [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
        [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}] STRIPE
    lappend bounds [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the area around the change, with 3 um on every side
set xs {}
set ys {}
foreach {x0 y0 x1 y1} $bounds {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
}
set margin [$block micronsToDbu 3.0]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]

set options {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M8 M9}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
foreach {control value} {Nets/Power false Nets/Ground false Blockages/Routing false {Instances/Physical/Fill cell} false
                         Misc/Instances/names false} {
    lappend options -display_option [list $control $value]
}
save_image -area $area -width 900 {*}$options $::env(PICTURE_FILE)
puts "change drawn: [llength $change_shapes] shapes, [llength $change_cells] cells, area $area um"
