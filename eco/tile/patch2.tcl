# Release 1.2 functional patch on the release 1.1 tile: X VC claims
#
# The claim, turn and open registers are new, and their next-state cones read
# only registers, so the cones are copied from the resynthesised netlist
# (ECO_CONES, written by scripts/eco_cones.py) and joined to the registers of
# the same names here. The allocator loop itself changes only where the
# release 1.1 mask entered each head's request: every such pin now takes the
# open register of its own input VC and X VC.

source flow/tile/open.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TILE_SPEF)
}
source $::env(ECO_CONES)

set block [ord::get_db_block]
set new_cells {}
set changed_nets {}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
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

proc is_repeater {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

# register that drives a net, through buffers and inverters
proc source_register {net} {
    for {set step 0} {$step < 50} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $name]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[regexp {^(SDF|DFF)} $name]} { return [$inst getName] }
        return ""
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Kept paths
# The X port paths and the clock nets keep their wires and cells, so that the
# X port arcs and latency stay release 1.1's. New cells keep off their
# lower-layer wires, which would otherwise be routed again.
set kept_nets {}
set kept_cells {}
set x_pins [get_pins -quiet [concat [get_fanout -from [get_ports {xe_* xw_*} -filter "direction == input"] -flat] \
    [get_fanin -to [get_ports {xe_* xw_*} -filter "direction == output"] -flat]]]
foreach pin $x_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set kept_nets [[$iterm getNet] getName] 1 }
}
foreach bterm [$block getBTerms] {
    if {[regexp {^x[ew]_} [$bterm getName]] && [$bterm getNet] ne "NULL"} { dict set kept_nets [[$bterm getNet] getName] 1 }
}
foreach cell [get_cells -of_objects $x_pins] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} { dict set kept_cells [$inst getName] 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set kept_nets [$net getName] 1 }
}
foreach {kind names} [list nets $kept_nets cells $kept_cells] {
    set file [open $::env(TILE_BUILD)/kept_$kind.txt w]
    puts $file "# [dict size $names] $kind of the X port paths and the clock tree (written by eco/tile/patch2.tcl)"
    puts $file [join [lsort [dict keys $names]] \n]
    close $file
}
exec env KEEP_DB=$::env(TILE_INPUT) KEEP_NETS=$::env(TILE_BUILD)/kept_nets.txt \
    KEEP_OUTPUT=$::env(TILE_BUILD)/keep_out.txt openroad -python -no_splash -exit eco/tile/keep_out.py >@ stdout
set file [open $::env(TILE_BUILD)/keep_out.txt]
set keep_out_boxes [split [string trim [read $file]] \n]
close $file
puts "eco: [dict size $kept_nets] nets and [dict size $kept_cells] cells kept, [llength $keep_out_boxes] keep-out boxes"

# The boxes stand only while new cells are placed, since check_placement
# counts a released cell under one as off its row.
proc keep_out {state} {
    if {$state} {
        set ::keep_out [lmap box $::keep_out_boxes { odb::dbBlockage_create $::block {*}$box }]
    } else {
        foreach blockage $::keep_out { odb::dbBlockage_destroy $blockage }
    }
}

remove_fillers
global_route -start_incremental

# Cone nets
# Buffers of the resynthesised netlist are left out, so their nets merge.
set alias {}
foreach cell $cone_cells {
    lassign $cell name master_name pins
    if {[regexp {^BUF} $master_name]} {
        dict set alias [dict get $pins Y] [dict get $pins A]
    }
}
proc cone_net {name} {
    while {[dict exists $::alias $name]} { set name [dict get $::alias $name] }
    return $name
}

# Register inputs of the cones: each register's QN, through one buffer of
# its own where the cones load it more than once
set sink_count {}
foreach cell $cone_cells {
    lassign $cell name master_name pins
    if {[regexp {^BUF} $master_name]} continue
    dict for {pin net} $pins {
        if {$pin ni {Y QN CON SN}} { dict incr sink_count [cone_net $net] }
    }
}
foreach register $cone_registers {
    dict incr sink_count [cone_net [lindex $register 2]] 0
}
set nets {}
set leaf_count 0
set leaf_buffers 0
foreach leaf $cone_leaves {
    lassign $leaf net register
    set inst [instance $register]
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} { error "eco: $register has no QN net" }
    incr leaf_count
    if {[dict get $sink_count $net] > 1} {
        set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_L] eco2_leaf_$leaf_count]
        set output [odb::dbNet_create $block eco2_tap_$leaf_count]
        connect [$buffer findITerm A] $qn
        connect [$buffer findITerm Y] $output
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        dict set nets $net $output
        incr leaf_buffers
    } else {
        dict set nets $net $qn
    }
}
puts "eco: $leaf_count register inputs, $leaf_buffers through a buffer of their own"

proc net_of {name} {
    set name [cone_net $name]
    if {![dict exists $::nets $name]} {
        dict set ::nets $name [odb::dbNet_create $::block eco2_$name]
    }
    return [dict get $::nets $name]
}

# New registers
# The open registers start each head's request, so they take SLVT as the
# release 1.1 mask registers did. The others read registers and feed only the cones.
set registers {}
foreach register $cone_registers {
    lassign $register name plain d qn
    if {![regexp {^DFFHQNx\d_ASAP7_75t_L$} $plain]} { error "eco: $name maps to $plain" }
    set scan [expr {[string match {alloc.head_open*} $name] ? "SDFHx2_ASAP7_75t_SL" : "SDFHx1_ASAP7_75t_L"}]
    set inst [odb::dbInst_create $block [master $scan] [db_name $name]]
    connect [$inst findITerm D] [net_of $d]
    connect [$inst findITerm QN] [net_of $qn]
    lappend new_cells $inst
    dict set registers $name $inst
}

# Cone cells
set count 0
foreach cell $cone_cells {
    lassign $cell name master_name pins
    if {[regexp {^BUF} $master_name]} continue
    set inst [odb::dbInst_create $block [master $master_name] eco2_cell_[incr count]]
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
        connect $iterm [net_of $net]
    }
    lappend new_cells $inst
}
puts "eco: [dict size $registers] registers and $count cone cells added"

# Requests: every pin that took a release 1.1 mask takes its open register
# An OA33's third input pairs with a front route bit of its input VC, and an
# OR2 in front of an OAI22 pin reaches one through that gate's partner pin.
proc stream_of {inst pin_name} {
    set group [string index $pin_name 0]
    foreach partner [list ${group}1 ${group}2] {
        set register [source_register [[$inst findITerm $partner] getNet]]
        if {[regexp {^input_port\\\[(\d)\\\]\.unit\.front_route\\\[(\d+)\\\]} $register -> port bit]} {
            return [list $port [expr {$bit / 10}] [expr {$bit % 10}]]
        }
    }
    error "eco: no front route register beside [$inst getName]/$pin_name"
}

set moved 0
for {set target 0} {$target < 4} {incr target} {
    set mask [$block findNet eco_x_vc_mask_$target]
    if {$mask eq "NULL"} { error "eco: no release 1.1 mask net $target" }
    foreach iterm [$mask getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {$pin_name eq "SI" || [lsearch -exact $new_cells $inst] >= 0} continue
        if {[regexp {^OA33x} $master_name]} {
            lassign [stream_of $inst $pin_name] port vc bit
        } elseif {[regexp {^OR2x} $master_name] && $pin_name eq "B"} {
            set sinks [[[$inst findITerm Y] getNet] getITerms]
            set request ""
            foreach sink $sinks {
                if {[$sink isInputSignal]} { lappend request $sink }
            }
            if {[llength $request] != 1} { error "eco: [$inst getName] feeds [llength $request] pins" }
            set request [lindex $request 0]
            lassign [stream_of [$request getInst] [[$request getMTerm] getName]] port vc bit
        } else {
            error "eco: unexpected mask sink [$inst getName]/$pin_name ($master_name)"
        }
        if {$bit != $target} { error "eco: mask $target meets route bit $bit at [$inst getName]" }
        set name "alloc.head_open\[[expr {($port * 2 + $vc) * 4 + $target}]\]\$_SDFF_PN1_"
        if {![dict exists $registers $name]} { error "eco: no register $name for [$inst getName]" }
        connect $iterm [[[dict get $registers $name] findITerm QN] getNet]
        incr moved
    }
}
puts "eco: $moved request pins take their own open register"

# Places
# Each new cell starts at the mean of the pins it connects, found by a few
# rounds of averaging from the fixed cells, and legalisation does the rest.
set positions {}
foreach inst $new_cells {
    if {[string match eco2_leaf_* [$inst getName]]} { dict set positions [$inst getName] [center $inst] }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        if {[string match eco2_leaf_* [$inst getName]]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $positions $other_name]} {
                    lassign [dict get $positions $other_name] x y
                } elseif {[lsearch -exact $new_cells $other_inst] < 0} {
                    lassign [center $other_inst] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set positions [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_cells {
    if {[dict exists $positions [$inst getName]]} {
        lassign [dict get $positions [$inst getName]] x y
        $inst setLocation $x $y
    }
    $inst setPlacementStatus PLACED
}

# Spreading and legalisation
# Placed at the mean of their pins, the cones pile up over the allocator and
# their pins cannot all be reached. The global placer spreads them over the
# area around it, with every other cell fixed, and they keep a site of room on
# each side through legalisation.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
set names [lmap inst $new_cells {$inst getName}]
set_placement_padding -instances [get_cells $names] -left 1 -right 1
keep_out 1
global_placement -skip_initial_place -density 0.4 -pad_left 1 -pad_right 1
detailed_placement
keep_out 0
set_placement_padding -instances [get_cells $names] -left 0 -right 0
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Clocks and scan
# Each new register joins the nearest clock leaf that clocks no X port
# register and lies behind no clock gate, at most four to a leaf, and follows
# one of that leaf's registers in its chain. A leaf of the buffers' slot gates
# would clock the register only while its slot is written.
proc gated {net} {
    for {set step 0} {$step < 50} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^ICG} $master]} { return 1 }
        if {![regexp {^(BUF|INV|CLK|HB)} $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
# registers with one chain follower, which a new register can follow
proc follower {inst} {
    set followers {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend followers $iterm }
    }
    if {[llength $followers] == 1} { return [lindex $followers 0] }
    return ""
}
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    set leaf [$clock getName]
    if {![dict exists $leaves $leaf]} { dict set leaves $leaf [dict create net $clock flops {} barred [gated $clock] added 0] }
    if {[follower $inst] ne ""} {
        dict set leaves $leaf flops [concat [dict get $leaves $leaf flops] [list $inst]]
    }
    if {[dict exists $x_registers [string map {\\ {}} [$inst getName]]] || [dict exists $x_registers [$inst getName]]} {
        dict set leaves $leaf barred 1
    }
}

set leaf_names [lsort [dict keys $leaves]]
set chain_inserts {}
set taken {}
foreach name [lsort [dict keys $registers]] {
    set inst [dict get $registers $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaf_names {
        if {[dict get $leaves $leaf barred] || [dict get $leaves $leaf added] >= 4} continue
        foreach register [dict get $leaves $leaf flops] {
            if {[dict exists $taken [$register getName]]} continue
            lassign [$register getLocation] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $leaf $register]
            }
        }
    }
    if {$best eq ""} { error "eco: no clock leaf for $name" }
    lassign $best leaf before
    dict set leaves $leaf added [expr {[dict get $leaves $leaf added] + 1}]
    dict set taken [$before getName] 1
    connect [$inst findITerm CLK] [dict get $leaves $leaf net]
    connect [$inst findITerm SE] [[$before findITerm SE] getNet]
    set next [follower $before]
    connect [$inst findITerm SI] [[$before findITerm QN] getNet]
    connect $next [[$inst findITerm QN] getNet]
    dict set chain_inserts [$before getName] [$inst getName]
}
puts "eco: [dict size $chain_inserts] registers in the chains"

# Slew, load and setup of the new cones
# The design repair buffers any net that the new loads overload. The timing
# repair then sizes and buffers only the cones, with every released cell and
# net kept as it is. Cells that the repairs add join the new cells, and
# legalisation moves only those.
estimate_parasitics -placement
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
repair_design -verbose
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} { dict set added [$inst getName] 1 }
}
foreach inst $new_cells { dict set added [$inst getName] 1 }
set kept_nets {}
foreach net [$block getNets] {
    set touched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $added [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {!$touched} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set kept_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
    }
}
repair_timing -setup -verbose
foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $kept_cells { $inst setDoNotTouch 0 }
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set names [lmap inst $new_cells {$inst getName}]
set_placement_padding -instances [get_cells $names] -left 1 -right 1
keep_out 1
detailed_placement
keep_out 0
set_placement_padding -instances [get_cells $names] -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed nets lose their wires, and the global router gives them guides
foreach inst $new_cells {
    foreach iterm [$inst getITerms] { mark [$iterm getNet] }
}
set route_names {}
dict for {name net} $changed_nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend route_names $name
}
global_route -end_incremental -congestion_report_file $::env(TILE_BUILD)/reports/congestion_patch.rpt

# Records
set file [open $::env(TILE_BUILD)/patch_cells.txt w]
puts $file "# cell master x y (written by eco/tile/patch2.tcl)"
foreach inst $new_cells {
    puts $file "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] added"
}
close $file
set file [open $::env(TILE_BUILD)/patch_nets.txt w]
puts $file [join [lsort $route_names] \n]
close $file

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

puts "eco: [llength $new_cells] cells added, [llength $route_names] nets to route"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(TILE_OUTPUT)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach cell_master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$cell_master getName]]} { lappend physical [$cell_master getName] }
    }
}
write_verilog -remove_cells $physical [file rootname $::env(TILE_OUTPUT)].v
