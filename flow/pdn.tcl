source [file join [file dirname [info script]] settings.tcl]

load_stage slice_place

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, a mesh on M5 and M6, straps on M7 outside the reserved bands, M8 and M9 on top; the M9
# straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$mesh_m5
add_pdn_stripe -grid core -layer M6 {*}$mesh_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M8 {*}$strap_m8
add_pdn_stripe -grid core -layer M9 {*}$strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 cuts stand closer than the rules allow
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
# and the default V8 cuts break the GDS wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macros
# the SRAM supplies are M4 stripes, reached from the M5 mesh
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# pdngen cuts its straps at the reserved bands' M7 obstructions; nothing of the grid may remain there
set m7 [$tech findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { lappend bands [list [$box xMin] [$box xMax]] }
}
if {![llength $bands]} { error "no reserved M7 bands in the floorplan" }
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layers [list [$via getTopLayer] [$via getBottomLayer]]
            } else {
                set layers [list [$sbox getTechLayer]]
            }
            if {$m7 ni $layers} continue
            foreach band $bands {
                lassign $band x0 x1
                if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0} {
                    error "[$net getName] has M7 at x [expr {double([$sbox xMin]) / $dbu}] in a reserved band"
                }
            }
        }
    }
}

save_stage pdn
