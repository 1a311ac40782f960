source [file join [file dirname [info script]] settings.tcl]

# the start: release 1.2's layout before fill
set spare_start eco_hold

# group mix, kind and cell without its threshold voltage
# logic takes the group's threshold voltage; the flops take the chains' LVT, the tie cells LVT, and the delay
# cell LVT as well, since a hold fix wants its delay more than its speed
set spare_mix {
    inv0  INVx2
    inv1  INVx2
    buf   BUFx8
    nand2 NAND2x1
    nor2  NOR2x1
    and2  AND2x2
    or2   OR2x2
    xor2  XOR2x2
    aoi22 AOI22x1
    oai22 OAI22x1
    fa    FAx1
    hb    HB1xp67
    ff0   SDFHx1
    ff1   SDFHx1
    tie0  TIELOx1
    tie1  TIELOx1
}
set spare_fixed_vt {hb L ff0 L ff1 L tie0 L tie1 L}

# tie nets: lo0 holds the logic inputs, lo1 the delay cell and the flops' data, scan-in and scan-enable pins
set spare_tie_of {tie0 lo0 tie1 lo1}
set spare_lo1_kinds {hb ff0 ff1}

# placement of the groups
# a checkerboard lattice at the pitch puts every point of the core within one pitch of a lattice point; each point
# takes the nearest free window of two or three rows, and groups are added where a cell is still beyond the aim
set spare_pitch 17
set spare_reach 20
set spare_reach_aim 19
set spare_width 8.0
set spare_max_rows 3
set spare_search 10
set spare_slvt_reach 20

# spare clocks
# a spare flop takes the nearest clk_core leaf whose sinks all hold at least the first floor at FF in release 1.2's
# sign-off. Release 1.2's hold step left most sinks between 19 and 25 ps, so that only 5 of the 320 leaves meet
# 25 ps, and a flop with none of them within reach takes the next floor (32 leaves at 22 ps, 132 at 20 ps, once
# the SRAM lead and slice registers' leaves are left out). No leaf takes more than a few spare flops.
set spare_clock_floors {25 22 20}
# each part's list of those sinks, from its own layout before fill
set spare_hold_file $root_dir/eco/spare_hold[expr {$grade eq "" ? "" : "_$grade"}].tsv
set spare_clock_reach 15
set spare_clock_most 4
