source [file join [file dirname [info script]] settings.tcl]

load_stage pdn

set caps {}
foreach blockage $place_blockages {
    lappend caps [create_blockage -region [lrange $blockage 0 3] -max_density [lindex $blockage 4]]
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# the caps shape global placement only: the row-end and tap cells under them would fail the legalizer's check
foreach cap $caps { odb::dbBlockage_destroy $cap }

save_stage global_place
