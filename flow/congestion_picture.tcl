# congestion map of a placed stage by OpenROAD's own global router, since the layout tool draws no picture
# (PICTURE_STAGE names the stage, PICTURE_FILE the PNG)
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(PICTURE_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage/$design.def

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $build_dir/$stage/congestion.rpt -verbose

set options {}
foreach {control value} {Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false
                         {Heat Maps/Routing Congestion} true} {
    lappend options -display_option [list $control $value]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
