# Release 1.1 functional patch on the released tile: the D2 mask and the D1 head cut
#
# Gates are found by query in the routed database. Registers keep their RTL
# names through synthesis and layout, and every flop has only QN, so each
# register is read here in inverted form. Only new and changed cells move in
# placement, and the nets whose pins change lose their wires and get new
# guides for the next stage's route.

source flow/tile/open.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TILE_SPEF)
}

set block [ord::get_db_block]
set new_cells {}
set changed_cells {}
set changed_nets {}
set replaced {}

# Generate names keep their brackets escaped in the database.
proc instance {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin {inst_name pin_name} {
    set iterm [[instance $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin_name" }
    return $iterm
}

proc pin_net {inst_name pin_name} {
    set net [[pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin_name is not connected" }
    return $net
}

proc mark {net} {
    if {$net ne "NULL"} { dict set ::changed_nets [$net getName] $net }
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no master $name" }
    return $master
}

proc connect {iterm net} {
    mark [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    mark $net
}

proc sink_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# worst setup slack through a pin, in ps
proc slack_through {iterm} {
    set paths [find_timing_paths -through [get_pins [sink_name $iterm]] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} { return 1e6 }
    return [expr {[get_property [lindex $paths 0] slack] * 1e12}]
}

# New cell beside a given instance, output on a new net
proc cell {master_name name near inputs} {
    set inst [odb::dbInst_create $::block [master $master_name] ${name}_cell]
    foreach {pin_name net} $inputs {
        connect [$inst findITerm $pin_name] $net
    }
    set net [odb::dbNet_create $::block $name]
    connect [$inst findITerm Y] $net
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $net
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

# logical sinks of a net, looking through buffers
proc logical_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
            lappend sinks {*}[logical_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# register that drives a net, through buffers and inverters
proc source_register {net} {
    for {set step 0} {$step < 50} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[regexp {^(SDF|DFF)} $master]} { return [$inst getName] }
        return ""
    }
    return ""
}

# Another master in the same place and under the same name, with every
# connection kept; a new master's extra pins stay open for the caller.
proc replace_master {inst master_name} {
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] $net
            mark $net
        }
    }
    set index [lsearch -exact $::changed_cells $inst]
    if {$index >= 0} { set ::changed_cells [lreplace $::changed_cells $index $index] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    dict for {pin_name net} $connections {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin_name" }
        $iterm connect $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::changed_cells $inst
    dict set ::replaced $name $old
    return $inst
}

proc flavour {inst} {
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
    return $vt
}

# X port registers, as the latency report counts them
set x_registers {}
foreach pin [get_fanout -from [get_ports {xe_* xw_*} -filter "direction == input"] -endpoints_only -flat] {
    dict set x_registers [get_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports {xe_* xw_*} -filter "direction == output"] -startpoints_only -flat] {
    if {[get_property $pin direction] eq "input"} {
        dict set x_registers [get_name [get_cells -of_objects $pin]] 1
    }
}

# Filler out, so that new and larger cells find room
remove_fillers
global_route -start_incremental

# D2: the mask registers
# Each is a scan flop beside its reserved target register, on that
# register's clock leaf and after it in its chain. Its next state is the
# reservation's, so it holds the mask with no gate on the heads' side.
set chain_inserts {}
for {set target 0} {$target < 4} {incr target} {
    set before [instance "alloc.reserved_target\[$target\]\$_SDFFE_PN0N_"]
    set clock [[$before findITerm CLK] getNet]
    foreach iterm [$clock getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $x_registers [string map {\\ {}} $name]] || [dict exists $x_registers $name]} {
            error "eco: clock leaf [$clock getName] clocks X port register $name"
        }
    }
    set next_state [cell NAND3x1_ASAP7_75t_SL eco_x_vc_open_d_$target $before [list \
        A [pin_net {alloc.reserved$_SDFF_PN0_} D] \
        B [pin_net {alloc.reserved_token$_SDFFE_PN0N_} D] \
        C [pin_net "alloc.reserved_target\[$target\]\$_SDFFE_PN0N_" D]]]
    set name "alloc.x_vc_open\\\[$target\\\]\$_SDFF_PN1_"
    set flop [odb::dbInst_create $block [master SDFHx2_ASAP7_75t_SL] $name]
    set chain_in [[$before findITerm QN] getNet]
    set followers {}
    foreach iterm [$chain_in getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend followers $iterm }
    }
    if {[llength $followers] != 1} { error "eco: [$before getName] has [llength $followers] chain followers" }
    set mask [odb::dbNet_create $block eco_x_vc_mask_$target]
    connect [$flop findITerm CLK] $clock
    connect [$flop findITerm D] $next_state
    connect [$flop findITerm SE] [[$before findITerm SE] getNet]
    connect [$flop findITerm SI] $chain_in
    connect [$flop findITerm QN] $mask
    set follower [lindex $followers 0]
    connect $follower $mask
    $flop setLocation {*}[$before getLocation]
    $flop setPlacementStatus PLACED
    lappend new_cells $flop
    dict set chain_inserts [$before getName] [$flop getName]
    set mask_net($target) $mask
}

# D2: the heads' requests
# vc_free meets a front route bit in an OA22 or OAI22 pair for each head's
# request, and a reserved target bit for the reservation's own check. An OA22
# takes the mask as a third input of that pair (OA33). An OAI22 gets an OR in
# front of the pin, made from its buffer where the buffer feeds it alone.
proc vc_free_sink {iterm} {
    set inst [$iterm getInst]
    if {[lsearch -exact $::new_cells $inst] >= 0} { return keep }
    set pin_name [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && $pin_name eq "SI"} { return keep }
    if {[regexp {^OA33x} $master] && [string index $pin_name 1] eq "3"} { return keep }
    if {![regexp {^OAI?(22|33)x} $master]} { error "eco: unexpected vc_free sink [sink_name $iterm] ($master)" }
    set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin_name]
    set register [source_register [[$inst findITerm $partner] getNet]]
    if {[string match {alloc.reserved_target*} $register]} { return keep }
    if {[string match {input_port*.unit.front_route*} $register]} { return move }
    error "eco: vc_free sink [sink_name $iterm] pairs with '$register'"
}

set or_count 0
for {set target 0} {$target < 4} {incr target} {
    set port [expr {1 + $target / 2}]
    set vc [expr {$target % 2}]
    set vc_free_n [[instance "output_port\[$port\].unit.vc_free\[$vc\]\$_SDFF_PN1_" ] findITerm QN]
    set vc_free_n [$vc_free_n getNet]
    set masked 0
    foreach sink [logical_sinks $vc_free_n] {
        if {[vc_free_sink $sink] ne "move"} continue
        set inst [$sink getInst]
        set pin_name [[$sink getMTerm] getName]
        set group [string index $pin_name 0]
        set vt [flavour $inst]
        if {[regexp {^OA22x} [[$inst getMaster] getName]]} {
            set inst [replace_master $inst OA33x2_ASAP7_75t_$vt]
            foreach side {A B} {
                set third [$inst findITerm ${side}3]
                if {[$third getNet] eq "NULL"} { connect $third [[$inst findITerm ${side}1] getNet] }
            }
        }
        if {[regexp {^OA33x} [[$inst getMaster] getName]]} {
            connect [$inst findITerm ${group}3] $mask_net($target)
        } else {
            set net [$sink getNet]
            set driver [[$net getFirstOutput] getInst]
            if {[is_repeater [$driver getMaster]] && [llength [logical_sinks $net]] == 1} {
                set driver [replace_master $driver OR2x2_ASAP7_75t_SL]
                connect [$driver findITerm B] $mask_net($target)
            } else {
                set output [cell OR2x2_ASAP7_75t_SL eco_vc_free_or_[incr or_count] $inst [list A $net B $mask_net($target)]]
                connect $sink $output
            }
        }
        incr masked
    }
    puts "eco: vc_free target $target, $masked request terms masked"
}

# D1: a head on the local input while its VC receives closes the open packet
# head_in takes the place of link_head everywhere in the unit, and the rule
# that cuts a packet at flit VC_DEPTH then writes that head as the tail.
set head_flop [instance {input_port[0].unit.link_head$_DFF_P_}]
set head_n [[$head_flop findITerm QN] getNet]
set vc_n [pin_net {input_port[0].unit.link_vc$_DFF_P_} QN]
set receiving_n(0) [pin_net {input_port[0].unit.local_checks.receiving[0]$_SDFFE_PP0P_} QN]
set receiving_n(1) [pin_net {input_port[0].unit.local_checks.receiving[1]$_SDFFE_PP0P_} QN]
set valid_n [pin_net {input_port[0].unit.link_valid$_SDFF_PN0_} QN]
set flush [pin_net {input_port[0].unit.peer_ready_q$_SDFF_PN0_} QN]

set head [cell INVx1_ASAP7_75t_L eco_head $head_flop [list A $head_n]]
set vc [cell INVx1_ASAP7_75t_L eco_vc $head_flop [list A $vc_n]]
set selected_n [cell AO22x1_ASAP7_75t_L eco_receiving_n $head_flop \
    [list A1 $vc A2 $receiving_n(1) B1 $vc_n B2 $receiving_n(0)]]
set head_in_n [cell NAND2x2_ASAP7_75t_L eco_head_in_n $head_flop [list A $head B $selected_n]]
set moved 0
foreach iterm [$head_n getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    connect $iterm $head_in_n
    incr moved
}
puts "eco: link_head, $moved pins take head_in"

# D1: the cut counts in STATUS.cut
# The event register's next state is an OA21 or AOI21 whose last input holds
# reset. The cut joins the input with more slack, as an OR term of the OA21
# or an AND term of the AOI21.
set accept_n [cell OR2x2_ASAP7_75t_L eco_accept_n $head_flop [list A $valid_n B $flush]]
foreach v {0 1} other_vc [list $vc $vc_n] {
    set event [instance "input_port\[0\].unit.cut_event\[$v\]\$_SDFF_PN0_"]
    set gate [[[[$event findITerm D] getNet] getFirstOutput] getInst]
    set kind [[$gate getMaster] getName]
    set a1 [$gate findITerm A1]
    set a2 [$gate findITerm A2]
    set entry [expr {[slack_through $a1] > [slack_through $a2] ? $a1 : $a2}]
    puts "eco: cut_event\[$v\] enters $kind at [sink_name $entry]"
    set head_cut_n [cell OR3x1_ASAP7_75t_L eco_head_cut_n_$v $gate [list A $head_n B $receiving_n($v) C $other_vc]]
    if {[regexp {^OA21x} $kind]} {
        set cut [cell NOR2x1_ASAP7_75t_L eco_head_cut_$v $gate [list A $accept_n B $head_cut_n]]
        set joined [cell OR2x2_ASAP7_75t_L eco_cut_event_$v $gate [list A [$entry getNet] B $cut]]
    } elseif {[regexp {^AOI21x} $kind]} {
        set cut_n [cell OR2x2_ASAP7_75t_L eco_head_cut_any_n_$v $gate [list A $accept_n B $head_cut_n]]
        set joined [cell AND2x2_ASAP7_75t_L eco_cut_event_$v $gate [list A [$entry getNet] B $cut_n]]
    } else {
        error "eco: cut_event\[$v\] next state comes from $kind"
    }
    connect $entry $joined
}

# Placement of new and changed cells, every other cell locked
set movable [concat $new_cells $changed_cells]
set before {}
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    if {[lsearch -exact $movable $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $changed_cells {
    $inst setPlacementStatus PLACED
}
set names [lmap inst $movable {$inst getName}]
set_placement_padding -instances [get_cells $names] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $names] -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

foreach inst $changed_cells {
    if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] { mark [$iterm getNet] }
    }
}

# Changed nets lose their wires, and the global router gives them guides
set names {}
dict for {name net} $changed_nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend names $name
}
global_route -end_incremental -congestion_report_file $::env(TILE_BUILD)/reports/congestion_patch.rpt

# Records: cells, nets and the scan chains with the mask registers in them
set file [open $::env(TILE_BUILD)/patch_cells.txt w]
puts $file "# cell master x y kind (written by eco/tile/patch.tcl)"
foreach inst $new_cells {
    puts $file "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] added"
}
foreach inst $changed_cells {
    puts $file "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] was [dict get $replaced [$inst getName]]"
}
close $file
set file [open $::env(TILE_BUILD)/patch_nets.txt w]
puts $file [join [lsort $names] \n]
close $file

set chains {}
set input [open $::env(TILE_CHAINS)]
set output [open $::env(TILE_BUILD)/scan_chains.txt w]
set positions {}
while {[gets $input line] >= 0} {
    if {[string match #* $line]} { puts $output $line; continue }
    lassign [regexp -inline -all {\S+} $line] chain position name
    if {![dict exists $positions $chain]} { dict set positions $chain 0 }
    puts $output "$chain [dict get $positions $chain] $name"
    dict incr positions $chain
    if {[dict exists $chain_inserts $name]} {
        puts $output "$chain [dict get $positions $chain] [dict get $chain_inserts $name]"
        dict incr positions $chain
        dict unset chain_inserts $name
    }
}
close $input
close $output
if {[dict size $chain_inserts]} { error "eco: not in the chain file: [dict keys $chain_inserts]" }

puts "eco: [llength $new_cells] cells added, [llength $changed_cells] changed, [llength $names] nets to route"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(TILE_OUTPUT)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach cell_master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$cell_master getName]]} { lappend physical [$cell_master getName] }
    }
}
write_verilog -remove_cells $physical [file rootname $::env(TILE_OUTPUT)].v
