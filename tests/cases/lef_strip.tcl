# Bad input for the abstract check: a LEF copy without its obstructions and supply pins
# tclsh tests/cases/lef_strip.tcl INPUT OUTPUT

lassign $argv input output
set file [open $input]
set lines [split [read $file] \n]
close $file

set kept {}
set skip ""
set dropped 0
foreach line $lines {
    if {$skip eq "" && [regexp {^\s*OBS\s*$} $line]} {
        set skip obs
    } elseif {$skip eq "" && [regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> pin]} {
        set skip $pin
    }
    if {$skip eq ""} {
        lappend kept $line
        continue
    }
    incr dropped
    if {($skip eq "obs" && [regexp {^\s*END\s*$} $line]) || [regexp "^\\s*END\\s+$skip\\s*$" $line]} {
        set skip ""
    }
}
if {!$dropped} {
    puts stderr "no obstruction or supply pin found in $input"
    exit 1
}
set file [open $output w]
puts -nonewline $file [join $kept \n]
close $file
puts "$dropped lines of obstructions and supply pins left out of $output"
