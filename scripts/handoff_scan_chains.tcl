# Scan chains of a final database, traced from each scan_in port to its scan_out port

set output $::env(VIEW_OUTPUT)
set stitch [expr {[info exists ::env(VIEW_STITCH)] ? $::env(VIEW_STITCH) : ""}]
set block_chains [expr {[info exists ::env(VIEW_BLOCK_CHAINS)] ? $::env(VIEW_BLOCK_CHAINS) : ""}]

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set design [$block getName]

# Loads of a net that continue a chain, through buffers and inverters, as
# {kind object inversions}: a flop's SI pin, a block's scan_in pin or a
# scan_out port. Other loads are functional logic and are passed over.
proc continuations {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match scan_in* $pin]} { lappend found [list block $iterm $inversions] }
        } elseif {$pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[continuations [$out getNet] [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    return $found
}

# Chains of the block inside, from its own hand-off file
set inner {}
set inner_inversions {}
if {$block_chains ne ""} {
    set file [open $block_chains]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) \S+ \S+ \d+ (\d+)} $line -> chain inversions]} {
            dict set inner_inversions $chain $inversions
        } elseif {[regexp {^(\d+) \d+ (\S+) ([01])$} $line -> chain name inverted]} {
            dict lappend inner $chain [list $name $inverted]
        }
    }
    close $file
    if {![dict size $inner]} { error "no chains in $block_chains" }
}

# Trace
# A chain is a list of {instance inverted}, where inverted is the parity of
# the inversions between the scan_in port and the flop's SI pin. Its
# segments, {start flops end}, run between the ports and the blocks' pins.
set inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend inputs [list $index $bterm]
    }
}
if {![llength $inputs]} { error "$design has no scan_in ports" }

set chains {}
set summary {}
set segments {}
foreach input [lsort -integer -index 0 $inputs] {
    lassign $input index bterm
    set net [$bterm getNet]
    set inversions 0
    set stages {}
    set passed {}
    set start [$bterm getName]
    set own {}
    while 1 {
        set next [continuations $net]
        if {[llength $next] != 1} {
            error "chain $index: [llength $next] continuations after [expr {[llength $stages] ? [lindex $stages end 0] : $start}]"
        }
        lassign [lindex $next 0] kind object path_inversions
        incr inversions $path_inversions

        if {$kind eq "port"} {
            set last [$object getName]
            lappend segments [list $start $own $last]
            break
        }

        if {$kind eq "flop"} {
            lappend stages [list [$object getName] [expr {$inversions % 2}]]
            lappend own [$object getName]
            set out ""
            foreach iterm [$object getITerms] {
                if {[$iterm isOutputSignal]} { set out $iterm }
            }
            if {$out eq "" || [$out getNet] eq "NULL"} { error "chain $index: [$object getName] drives nothing" }
            if {[[$out getMTerm] getName] eq "QN"} { incr inversions }
            set net [$out getNet]
            continue
        }

        # A block's chain is spliced in from its own file.
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        lappend segments [list $start $own [$inst getName]/$pin]
        regexp {\[(\d+)\]$} $pin -> inner_chain
        if {![dict exists $inner $inner_chain]} { error "chain $index: no chain $inner_chain of [[$inst getMaster] getName] given" }
        foreach stage [dict get $inner $inner_chain] {
            lassign $stage name inverted
            lappend stages [list [$inst getName]/$name [expr {($inversions + $inverted) % 2}]]
        }
        incr inversions [dict get $inner_inversions $inner_chain]
        lappend passed "[$inst getName]:$inner_chain"
        set out [$inst findITerm scan_out\[$inner_chain\]]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} { error "chain $index: [$inst getName]/scan_out\[$inner_chain\] is not connected" }
        set net [$out getNet]
        set start [$inst getName]/scan_out\[$inner_chain\]
        set own {}
    }
    dict set chains $index $stages
    lappend summary [list $index [$bterm getName] $last [llength $stages] $inversions [expr {[llength $passed] ? [join $passed ,] : "-"}]]
}

# Stitch order
# The flow's own record of each segment that it stitched must match the
# traced one: same start, same flops in the same order, same end.
if {$stitch ne ""} {
    set recorded {}
    set file [open $stitch]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} { dict lappend recorded $chain $name }
    }
    close $file
    if {![dict size $recorded]} { error "no chains in $stitch" }
    set traced {}
    foreach segment $segments {
        dict set traced [lindex $segment 0] [lrange $segment 1 2]
    }
    dict for {chain names} $recorded {
        set start [lindex $names 0]
        if {![dict exists $traced $start]} { error "stitch order: chain $chain starts at $start, where no traced segment starts" }
        if {[dict get $traced $start] ne [list [lrange $names 1 end-1] [lindex $names end]]} {
            error "stitch order: chain $chain from $start differs from the traced segment"
        }
    }
    puts "stitch order: [dict size $recorded] recorded segments match the trace"
}

# Output
set file [open $output w]
puts $file "# $design scan chains, traced in $::env(VIEW_DB)"
puts $file "# Names are as in the database, where a backslash marks a bracket that belongs to the name."
puts $file "# A flop's inverted is 1 where its SI pin sees the scan_in value inverted."
puts $file "# chain index scan_in scan_out flops inversions blocks"
foreach line $summary {
    puts $file "chain [join $line]"
}
puts $file "# chain position instance inverted"
dict for {index stages} $chains {
    set position 0
    foreach stage $stages {
        puts $file "$index [incr position] [join $stage]"
    }
}
close $file

set lengths [lmap line $summary { lindex $line 3 }]
puts "scan chains: [llength $summary] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, written to $output"
