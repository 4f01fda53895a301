# Bad input for the flat timing and skew checks: a SPEF copy with a large capacitance added to one net
# tclsh tests/cases/spef_heavy_net.tcl INPUT OUTPUT NET_PATTERN CAP_FF

lassign $argv input output pattern extra
set in [open $input]
set out [open $output w]
puts $out "// Copy of $input with $extra fF added to the first net matching $pattern (tests/cases/spef_heavy_net.tcl)"

# The SPEF's capacitance unit, in fF
set scale ""

# Net names may be indices into the name map.
set names {}
set chosen ""
set in_net 0
set in_caps 0
while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> size unit]} {
        set factor [dict get {FF 1.0 PF 1000.0 NF 1e6} [string toupper $unit]]
        set scale [expr {$extra / ($size * $factor)}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
        dict set names *$index $name
    } elseif {$chosen eq "" && [regexp {^\*D_NET\s+(\S+)\s+(\S+)(.*)$} $line -> net total rest]} {
        set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
        if {[string match $pattern $name]} {
            set chosen $name
            set in_net 1
            if {$scale eq ""} { puts stderr "no *C_UNIT before the first net in $input"; exit 1 }
            set line "*D_NET $net [expr {$total + $scale}]$rest"
        }
    } elseif {$in_net && $line eq "*CAP"} {
        set in_caps 1
    } elseif {$in_caps && [regexp {^(\d+)\s+(\S+)\s+(\S+)$} $line -> number node cap]} {
        set line "$number $node [expr {$cap + $scale}]"
        set in_net 0
        set in_caps 0
    }
    puts $out $line
}
close $in
close $out

if {$chosen eq ""} {
    puts stderr "no net matches $pattern in $input"
    exit 1
}
puts "added $extra fF to net $chosen"
