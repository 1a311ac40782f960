source [file join [file dirname [info script]] metal_settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def [metal_file scratch.def]

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set parts [lmap net [$block getNets] { if {[$net isSpecial]} continue; set net }]

# the parts of the changed nets are the only signal nets here, and every other net stands as drawn
set_routing_layers -signal $metal_bottom_layer-$metal_top_layer -clock $metal_clock_layers
global_route -critical_nets_percentage 0
detailed_route -output_drc [metal_file route_drc.rpt] -verbose 1

set antennas 0
foreach net $parts { incr antennas [check_antennas -net [$net getName]] }
if {$antennas} { error "antenna violations on the changed nets: $antennas" }
if {[llength [$block getInsts]] != $instances} { error "the router added cells" }

write_def [metal_file routed.def]
