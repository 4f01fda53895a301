# Opens a row database with both corners, the functional constraints and wire models

source flow/row/kit.tcl
read_row_liberty
read_db $::env(ROW_INPUT)
set_dont_use $row_dont_use

# Once the tree is built, the port budgets count from the registers' mean
# clock arrival and the clock is propagated.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getITermCount] < 100} {
    set ::clock_tree_built 1
}
read_sdc flow/row/func.sdc
source $kit/setRC.tcl
# Clock nets keep to M5 and M6, the layers of the clock tree's wire model.
# With M4 to M7 open, the router put mirror-image runs of the trunk on
# different layers, and the tile clock pins came 19 ps apart at global route.
set_routing_layers -signal M2-M7 -clock M5-M6

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [row_tiles $block]
