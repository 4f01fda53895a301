# Constraints of one mode as the timer holds them on the final layout

source flow/row/kit.tcl
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set corners $::env(VIEW_CORNERS)

# Liberty and parasitics
# The port budgets count from the register nearest the mean clock arrival at
# every corner, so all corners are loaded together.
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
        dict set flavours ${tag}VT 1
    }
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [kit_liberty $corner [dict keys $flavours]] {
        read_liberty -corner $corner $lib
    }
    if {[info exists ::env(VIEW_BLOCK_LIB_$corner)]} {
        read_liberty -corner $corner $::env(VIEW_BLOCK_LIB_$corner)
    }
}
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# write_sdc leaves out the comments, so the header names the source, which
# gives the reason for each exception.
set output $::env(VIEW_OUTPUT)
write_sdc -no_timestamp $output.part
set file [open $output.part]
set text [read $file]
close $file
set file [open $output w]
puts $file "# [$block getName], constraints of $::env(VIEW_SDC) as the timer holds them on $::env(VIEW_DB)"
puts $file "# with $::env(VIEW_SPEF) at the corners $corners (ps, fF). Port budgets count from the clock pin"
puts $file "# named by -reference_pin. The reason for each exception is given beside it in $::env(VIEW_SDC)."
puts -nonewline $file $text
close $file
file delete $output.part
