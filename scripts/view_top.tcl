# Times the top that scripts/view_top.py writes, with the block as its timing
# model, at one corner. Environment: FLOW_PLATFORM, FLOW_CORNER (SS or FF),
# FLOW_VIEW (the block's model at that corner), FLOW_TOP (the top's Verilog)
# and FLOW_PINS (each register, the block pin that it serves, and 1 where that
# pin may lie on no timed path). The clock is
# ideal, which the timer takes as a top tree balanced with the block's own
# registers: it takes the block's clock tree path off the block's arcs. Setup
# is judged at SS and hold at FF, with the sign-off's uncertainty and 5% OCV.
# Fails on a negative slack, on no timed path, and on a block pin that no
# timed path reaches unless FLOW_PINS allows it.

set corner $::env(FLOW_CORNER)
set platform $::env(FLOW_PLATFORM)
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $::env(FLOW_VIEW)
read_verilog $::env(FLOW_TOP)
link_design view_top

create_clock -name gpu_clk -period $::env(FLOW_PERIOD) [get_ports gpu_clk]
set_clock_uncertainty -setup 30 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set registers [get_cells r*]
# functional mode, as the block was signed off in
set_case_analysis 0 [get_pins u_block/scan_en]
set_case_analysis 0 [get_pins u_block/test_mode]

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "view_top FAIL $message"
}

set kind [expr {$corner eq "SS" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] == 0} { fail "$corner: no timed path" }
set worst ""
set reached [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $point]
        if {[regexp {^(r\d+)/} $name -> register]} { dict set reached $register 1 }
    }
}
set path_count [llength $paths]
# the reports search again, after which the paths above are gone
report_checks -path_delay $kind -group_path_count 3 -format end
report_checks -path_delay $kind -digits 1

# every block pin's register must lie on a timed path, unless the pin is named
set listing [open $::env(FLOW_PINS)]
set untimed {}
foreach line [split [string trim [read $listing]] "\n"] {
    lassign $line register pin allowed
    if {[dict exists $reached $register]} { continue }
    if {$allowed} { lappend untimed $pin } else { fail "$corner: no timed path through block pin $pin" }
}
close $listing
set register_pins [dict size $reached]
set total [llength $registers]
puts "view_top $corner untimed as allowed: [llength $untimed] pins: $untimed"
if {$worst ne "" && $worst < 0} { fail "$corner: worst $kind slack [format %.1f $worst] ps" }
puts [format "view_top %s %s slack %.1f ps over %d paths, %d of %d top registers timed" \
    $corner [expr {$kind eq "max" ? "setup" : "hold"}] $worst $path_count $register_pins $total]
if {$failures > 0} { exit 1 }
puts "view_top $corner PASS"
