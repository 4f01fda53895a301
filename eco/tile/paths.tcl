# Worst setup and hold slack through the points that the patch touches, on a tile and its SPEF at one corner

# One corner per session (PATHS_CORNER is SS or FF), as the sign-off command times the tile. The port budgets
# count from the register nearest the mean clock arrival, and with both corners loaded the SDC would pick one
# register for both means.
set corner $::env(PATHS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_*.lib*] {
        read_liberty $library
    }
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
read_db $::env(TILE_INPUT)

# The SPEF goes in ahead of the SDC, so that the mean clock arrival is measured on the extracted wires.
set clock_tree_built 1
read_spef $::env(TILE_SPEF)
read_sdc flow/tile/func.sdc

proc worst {kind args} {
    set best ""
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
        if {$best eq "" || [$path slack] < [$best slack]} { set best $path }
    }
    if {$best eq ""} { return "none" }
    return [format "%.1f ps  %s -> %s" [expr {[$best slack] * 1e12}] \
        [get_full_name [get_property $best startpoint]] [get_full_name [get_property $best endpoint]]]
}

set groups [list \
    "whole tile" {} \
    "allocator loop, from write_idle" [list -from [get_pins -of_objects [get_cells {eject.write_idle*}] -filter "direction == output"]] \
    "head requests, from vc_free of the X VCs" [list -from [get_pins {output_port[1].unit.vc_free[*]$_SDFF_PN1_/CLK output_port[2].unit.vc_free[*]$_SDFF_PN1_/CLK}]] \
    "from the reservation registers" [list -from [get_pins {alloc.reserved$_SDFF_PN0_/CLK alloc.reserved_token$_SDFFE_PN0N_/CLK alloc.reserved_target[*]$_SDFFE_PN0N_/CLK}]] \
    "into the reservation registers" [list -to [get_pins {alloc.reserved$_SDFF_PN0_/D alloc.reserved_token$_SDFFE_PN0N_/D alloc.reserved_target[*]$_SDFFE_PN0N_/D}]] \
    "local input, from link_head" [list -from [get_pins {input_port[0].unit.link_head$_DFF_P_/CLK}]] \
    "into cut_event" [list -to [get_pins {input_port[0].unit.cut_event[*]$_SDFF_PN0_/D}]] \
]
if {[llength [get_cells -quiet {alloc.x_vc_open*}]]} {
    lappend groups "from the mask registers" [list -from [get_pins {alloc.x_vc_open*/CLK}]]
    lappend groups "into the mask registers" [list -to [get_pins {alloc.x_vc_open*/D}]]
}
if {[llength [get_cells -quiet {alloc.head_open*}]]} {
    lappend groups "from the open registers" [list -from [get_pins {alloc.head_open*/CLK}]]
    lappend groups "into the open registers" [list -to [get_pins {alloc.head_open*/D}]]
    lappend groups "into the claim and turn registers" [list -to [get_pins {alloc.claim*/D alloc.unicast_turn*/D}]]
}
set file [open $::env(PATHS_OUTPUT) w]
puts $file "# group | setup at $corner | hold at $corner (written by eco/tile/paths.tcl)"
foreach {name options} $groups {
    puts $file "$name | [worst max {*}$options] | [worst min {*}$options]"
}
close $file
puts [read [open $::env(PATHS_OUTPUT)]]
