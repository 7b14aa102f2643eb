set corners {SS FF}
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/clock.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# estimates, or the extracted wires of a SPEF file
if {[file extension $::env(FLOW_PARASITICS)] eq ".spef"} {
    read_spef $::env(FLOW_PARASITICS)
} else {
    estimate_parasitics -$::env(FLOW_PARASITICS)
}

# the specification's window for port registers around the mean arrival
set port_skew_limit 30.0

set failures 0
proc check {passed text} {
    puts "check [expr {$passed ? "pass" : "FAIL"}] $text"
    if {!$passed} { incr ::failures }
}

set block [ord::get_db_block]
set clock_port [$block findBTerm gpu_clk]

# a tree stands between the port and every register
set direct {}
foreach iterm [[$clock_port getNet] getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { lappend direct [[$iterm getInst] getName] }
}
check [expr {[llength $direct] == 0}] "gpu_clk reaches [llength $direct] cells without a buffer or delay cell: [lrange $direct 0 4]"

# register clock pins, without clock gates and memories, as the port budgets count them
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
    lappend sinks $pin
}
check [expr {[llength $sinks] > 0}] "[llength $sinks] register clock pins"

# registers on port paths: ends of paths from the inputs, but for the reset pin
# and its path delay, and starts of paths to the outputs; the plan keeps the
# stream ports, and not the scan ports, off the gated clocks
set port_registers {}
set stream_registers {}
foreach port [all_inputs] {
    if {[get_name $port] eq "gpu_clk"} continue
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_path_delay]} continue
        set cell [get_cells -of_objects [get_property $end endpoint]]
        if {[get_property $cell is_memory]} continue
        dict set port_registers [get_name $cell] 1
        if {![string match scan_* [get_name $port]]} { dict set stream_registers [get_name $cell] 1 }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        dict set port_registers [get_name [get_cells -of_objects $pin]] 1
        if {![string match scan_* [get_name $port]]} { dict set stream_registers [get_name [get_cells -of_objects $pin]] 1 }
    }
}
check [expr {[dict size $stream_registers] > 0}] "[dict size $port_registers] registers on port paths, [dict size $stream_registers] on the streams"

# no clock gate in front of a stream port register
set gated {}
foreach name [dict keys $stream_registers] {
    set inst [$block findInst $name]
    if {[clock_gate_above [[$inst findITerm CLK] getNet]] ne "NULL"} { lappend gated $name }
}
check [expr {[llength $gated] == 0}] "stream port registers behind a clock gate: [llength $gated] [lrange $gated 0 4]"

# arrival of each sink midway between early and late, corner by corner
foreach scene {ss ff} {
    set latency {}
    foreach pin $sinks {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {![regexp {\(gpu_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising arrival of gpu_clk at [get_full_name $pin]"
        }
        dict set latency [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    set values [dict values $latency]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "clock_insertion_ps %s %.1f" $scene $mean]
    puts [format "clock_skew_ps %s %.1f" $scene $skew]

    # a level's own targets (FLOW_CLOCK_TARGETS, pairs of key and value): the
    # mean insertion within a window of a reference at each corner, and a
    # bound on the skew over all registers at SS
    if {[info exists ::env(FLOW_CLOCK_TARGETS)]} {
        set targets $::env(FLOW_CLOCK_TARGETS)
        set reference [dict get $targets insertion_$scene]
        set window [dict get $targets window]
        check [expr {abs($mean - $reference) <= $window}] [format "%s mean insertion %.1f ps within %.1f ps of %.1f ps" \
            $scene $mean $window $reference]
        if {$scene eq "ss"} {
            check [expr {$skew <= [dict get $targets skew_ss]}] [format "ss skew over all registers %.1f ps, at most %.1f ps" \
                $skew [dict get $targets skew_ss]]
        }
    }

    set worst 0.0
    set worst_pin ""
    foreach name [dict keys $port_registers] {
        set offset [expr {abs([dict get $latency $name/CLK] - $mean)}]
        if {$offset > $worst} {
            set worst $offset
            set worst_pin $name/CLK
        }
    }
    puts [format "port_register_skew_ps %s %.1f" $scene $worst]
    check [expr {$worst <= $port_skew_limit}] [format "%s port registers within %.0f ps of the mean, worst %.1f at %s" \
        $scene $port_skew_limit $worst $worst_pin]

    # memories, for the record
    foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "is_clock == 1"] {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {[regexp {\(gpu_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts [format "memory_clock_ps %s %s %.1f" $scene [get_full_name $pin] [expr {($early + $late) / 2.0 - $mean}]]
        }
    }
}

if {$failures} {
    puts "check clock: $failures failures"
    exit 1
}
puts "check clock: passed"
