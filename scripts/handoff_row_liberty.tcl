# Timing view of the routed row at one corner, with the tile's own view of that corner

source flow/row/kit.tcl
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set corner $::env(VIEW_CORNER)

# Threshold voltages in use
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
        dict set flavours ${tag}VT 1
    }
}
foreach lib [kit_liberty $corner [dict keys $flavours]] {
    read_liberty $lib
}
read_liberty $::env(VIEW_TILE_LIB)

read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name rtr_row_$corner -cell_name rtr_row $::env(VIEW_OUTPUT)
