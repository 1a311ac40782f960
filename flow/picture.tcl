# layout picture of a stage: PICTURE_STAGE names the stage, PICTURE_FILE the PNG
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(PICTURE_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage/$design.def

set options {}
foreach {control value} {Nets/Power false Nets/Ground false Layers/M8 false Layers/M9 false Layers/V7 false
                         Layers/V8 false Misc/Instances/names true} {
    lappend options -display_option [list $control $value]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
