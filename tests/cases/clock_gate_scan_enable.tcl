# One ASAP7 clock gate in OpenSTA with its test enable held at 1
# CASE_LIBERTY=FILE CASE_EXPECT=blocked|open sta -no_init -exit tests/cases/clock_gate_scan_enable.tcl

# With the kit's own view (blocked) no rising edge may reach the register with
# SE or ENA at 1. With the flat timing's run-time copy (open) it must arrive
# exactly as with SE free.
set expect $::env(CASE_EXPECT)
set liberty $::env(CASE_LIBERTY)
set here [file dirname [info script]]
suppress_msg 1212
read_liberty $liberty
read_verilog $here/clock_gate_scan_enable.v
link_design clock_gate_scan_enable

create_clock -name clk -period 5000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {ena se d}]
set_output_delay 100 -clock clk [get_ports q]

# Late arrival of one edge at the register's clock pin, in ps, or none
proc arrival {edge} {
    set vertex [lindex [[get_pins flop/CLK] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$path eq "NULL"} { return none }
    return "[format %.2f [expr {[$path arrival] * 1e12}]] ps"
}

proc measure {label} {
    global rise fall
    sta::worst_slack_cmd max
    set checked [expr {[llength [find_timing_paths -to [get_pins flop/D] -path_delay max]] ? "yes" : "no"}]
    set rise($label) [arrival rise]
    set fall($label) [arrival fall]
    puts [format "%-10s rise %-10s fall %-11s setup check at flop/D: %s" $label $rise($label) $fall($label) $checked]
}

puts "liberty $liberty"
measure "SE free"
foreach {pin value} {se 1 ena 1 se 0} {
    set_case_analysis $value [get_ports $pin]
    measure "[string toupper $pin] at $value"
    if {$pin eq "se" && $value == 1} {
        # The unconditional arc is the one with the rising edge.
        sta::redirect_string_begin
        report_disabled_edges
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[string match "gate CLK GCLK*" $line]} { puts "  disabled: $line" }
        }
    }
    unset_case_analysis [get_ports $pin]
}

set failed 0
if {$rise(SE\ free) eq "none"} {
    puts "FAIL no rising edge reaches the register even with SE free"
    set failed 1
}
foreach label {"SE at 1" "ENA at 1"} {
    if {$expect eq "blocked" && $rise($label) ne "none"} {
        puts "FAIL $label: the kit's view now passes the rising edge, so the run-time copy is no longer needed"
        set failed 1
    }
    if {$expect eq "open" && $rise($label) ne $rise(SE\ free)} {
        puts "FAIL $label: rising edge at $rise($label) against $rise(SE\ free) with SE free"
        set failed 1
    }
}
if {$failed} {
    puts "clock_gate_scan_enable: failed"
    exit 1
}
puts "clock_gate_scan_enable: $expect as expected"
