set corners {SS FF}
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_PARASITICS)

set failures 0
proc check {passed text} {
    puts "check [expr {$passed ? "pass" : "FAIL"}] $text"
    if {!$passed} { incr ::failures }
}

# the scan enables of the flops and clock gates
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
check [expr {[llength $enables] > 8000}] "[llength $enables] flop scan enables"
check [expr {[llength $gate_enables] > 0}] "[llength $gate_enables] clock gate scan enables"
set capture_enables [concat $enables $gate_enables]

# each on the tree behind the pin's buffer, none on the pin's own net; a
# delay cell that hold repair puts ahead of that buffer drives only the buffer
set port_net [get_nets -of_objects [get_ports scan_en]]
set direct {}
foreach pin [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
    if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} { lappend direct [get_full_name $pin] }
}
check [expr {[llength $direct] == 0}] "loads on the scan_en pin's own net other than buffers and delay cells: [llength $direct] [lrange $direct 0 3]"

set reached 0
foreach pin $capture_enables {
    if {[llength [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay max]] > 0} { incr reached }
}
check [expr {$reached == [llength $capture_enables]}] "$reached of [llength $capture_enables] enables timed from scan_en"

# no path from scan_en to a port: the shift mode's budgets leave a pin-to-pin
# path no time
set through [find_timing_paths -from [get_ports scan_en] -to [all_outputs] -path_delay max]
check [expr {[llength $through] == 0}] "paths from scan_en to an output: [llength $through]"

# slack from scan_en at each corner; the settling time is the least time
# between a change at the pin and the next clock edge, both taken at the mean
# clock arrival at the registers, as the input delay of constraints/shift.sdc is
set period [get_property [get_clocks gpu_clk] period]
set input_delay 5000.0
foreach corner {ss ff} {
    set setup [lindex [find_timing_paths -from [get_ports scan_en] -to $capture_enables -path_delay max -scenes $corner -sort_by_slack -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $corner -sort_by_slack -group_path_count 1] 0]
    set setup_slack [get_property $setup slack]
    set hold_slack [get_property $hold slack]
    set settling [expr {$period - $input_delay - $setup_slack}]
    puts [format "scan_enable %s setup slack %.1f ps to %s" $corner $setup_slack [get_full_name [get_property $setup endpoint]]]
    puts [format "scan_enable %s hold slack %.1f ps to %s" $corner $hold_slack [get_full_name [get_property $hold endpoint]]]
    puts [format "scan_enable %s settling time %.1f ps" $corner $settling]
    check [expr {$setup_slack >= 0 && $hold_slack >= 0}] [format "scan_en met at %s: setup %.1f ps, hold %.1f ps" $corner $setup_slack $hold_slack]
}
report_checks -from [get_ports scan_en] -to $capture_enables -path_delay max -scenes ss -digits 1
report_checks -from [get_ports scan_en] -path_delay min -scenes ff -digits 1

if {$failures > 0} {
    puts "scan_enable FAIL: $failures checks failed"
    exit 1
}
puts "scan_enable PASS"
