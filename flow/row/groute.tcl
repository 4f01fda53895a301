# Global routing of the row, the same in both of its sessions

proc row_global_route {report} {
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M7 0.2
    pin_access
    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $::env(ROW_BUILD)/reports/$report
}
