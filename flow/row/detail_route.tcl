# Row detailed routing

source flow/row/open.tcl

# A trial run may stop the search-and-repair passes early with
# ROW_ROUTE_END_ITER and keep what is left as violations.
set end_iter [expr {[info exists ::env(ROW_ROUTE_END_ITER)] ? $::env(ROW_ROUTE_END_ITER) : 64}]
detailed_route -output_drc $::env(ROW_BUILD)/reports/route_drc.rpt \
    -droute_end_iter $end_iter -drc_report_iter_step 2 -verbose 1

write_db $::env(ROW_OUTPUT)

puts "routing violations: [detailed_route_num_drvs]"
if {![design_is_routed]} {
    error "unrouted nets remain"
}
