# Bad input for the abstract check: a LEF copy with one layer obstructed over the whole macro
# tclsh tests/cases/lef_cover_layer.tcl INPUT OUTPUT LAYER

lassign $argv input output layer
set file [open $input]
set text [read $file]
close $file

if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    puts stderr "no SIZE in $input"
    exit 1
}
set count [regsub {\n(\s*)OBS\s*\n} $text "\n\\1OBS\n    LAYER $layer ;\n     RECT  0 0 $width $height ;\n" text]
if {$count != 1} {
    puts stderr "expected one OBS section in $input, found $count"
    exit 1
}
set file [open $output w]
puts -nonewline $file $text
close $file
puts "$layer obstructed over 0 0 $width $height in $output"
