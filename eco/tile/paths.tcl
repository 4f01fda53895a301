# Worst setup and hold slack through the points that the patch touches, on a tile and its SPEF

source flow/tile/open.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TILE_SPEF)
}

# report_checks in JSON, since find_timing_paths takes no corner. The command goes in as a list, since
# with_output_to_variable does not evaluate its body in this procedure's frame.
package require json
proc worst {kind corner args} {
    set command [list report_checks -path_delay $kind -corner $corner -group_path_count 1 -format json {*}$args]
    with_output_to_variable text $command
    if {![string match "\{*" [string trim $text]]} { return "none" }
    set best ""
    foreach path [dict get [json::json2dict $text] checks] {
        if {$best eq "" || [dict get $path slack] < [dict get $best slack]} { set best $path }
    }
    if {$best eq ""} { return "none" }
    return [format "%.1f ps  %s -> %s" [expr {[dict get $best slack] * 1e12}] \
        [dict get $best startpoint] [dict get $best endpoint]]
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
set file [open $::env(PATHS_OUTPUT) w]
puts $file "# group | setup at SS | hold at FF (written by eco/tile/paths.tcl)"
foreach {name options} $groups {
    puts $file "$name | [worst max slow {*}$options] | [worst min fast {*}$options]"
}
close $file
puts [read [open $::env(PATHS_OUTPUT)]]
