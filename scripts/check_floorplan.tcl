source [file dirname [info script]]/../flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set stage $::env(FLOW_CHECK)

set failures 0
proc check {passed text} {
    if {$passed} {
        puts "check pass $text"
    } else {
        puts "check FAIL $text"
        incr ::failures
    }
}
proc microns {value} { expr {$value / double($::dbu)} }

# plan targets
set utilization_target 52.0
set utilization_tolerance 0.5
set aspect_target 4.0
set channel_least 10.0
set halo_least 1.0
set macro_order {u_color0 u_depth0 u_bank0 u_bank1 u_bank2 u_bank3 u_depth1 u_color1}
set chain_count 8

# macros in one row along the south edge
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {^([^.]+)\.} [$inst getName] -> unit
    lappend macros [list $unit $inst [[$inst getBBox] xMin]]
}
set found_order [lmap entry [lsort -integer -index 2 $macros] {lindex $entry 0}]
check [expr {$found_order eq $macro_order}] "macros from west to east: $found_order"
set center [expr {([$core xMin] + [$core xMax]) / 2}]
foreach entry $macros {
    lassign $entry unit inst
    set box [$inst getBBox]
    check [expr {[$box yMin] == [$core yMin]}] "$unit flush with the south core edge"
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $center}]
    set wanted [expr {$west ? "MY" : "R0"}]
    check [expr {[$inst getOrient] eq $wanted}] "$unit orientation [$inst getOrient], $wanted wanted"

    # the pin edge is the side that holds the signal pins
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lappend pin_x [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
    }
    set faces_east [expr {[tcl::mathfunc::min {*}$pin_x] - [$box xMin] > [$box xMax] - [tcl::mathfunc::max {*}$pin_x]}]
    check [expr {$faces_east == $west}] "$unit pins face the middle of the block"

    # room in front of the pin edge, up to the next macro or the core edge
    set edge [expr {$faces_east ? [$box xMax] : [$box xMin]}]
    set room [expr {$faces_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
    foreach other $macros {
        set other_box [[lindex $other 1] getBBox]
        if {[lindex $other 1] eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$faces_east && [$other_box xMin] >= $edge} { set room [expr {min($room, [$other_box xMin] - $edge)}] }
        if {!$faces_east && [$other_box xMax] <= $edge} { set room [expr {min($room, $edge - [$other_box xMax])}] }
    }
    check [expr {[microns $room] >= $channel_least}] [format "%s channel at its pin edge %.1f um" $unit [microns $room]]

    # placement keep-out around the macro, and no rows under it
    set halo 0
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [$box xMin] && [$keep yMin] <= [$box yMin] && [$keep xMax] >= [$box xMax] && [$keep yMax] >= [$box yMax]} {
            set halo [expr {max($halo, min([$box xMin] - [$keep xMin], [$keep xMax] - [$box xMax], [$keep yMax] - [$box yMax]))}]
        }
    }
    check [expr {[microns $halo] >= $halo_least}] [format "%s keep-out of %.2f um" $unit [microns $halo]]
    set covered 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
            incr covered
        }
    }
    check [expr {$covered == 0}] "$unit has no rows under it"
}

# pins by edge: streams over the middle third of the north and south edges,
# clock, reset and scan on the west edge
set third [expr {([$core xMax] - [$core xMin]) / 3}]
set middle_low [expr {[$core xMin] + $third}]
set middle_high [expr {[$core xMin] + 2 * $third}]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    switch -regexp -- $name {
        {^(pkt|sts)_} { set placed [expr {[$pin_box yMax] == [$die yMax] && $x >= $middle_low && $x <= $middle_high}] }
        {^(fill|tld|tfl)_} { set placed [expr {[$pin_box yMin] == [$die yMin] && $x >= $middle_low && $x <= $middle_high}] }
        default { set placed [expr {[$pin_box xMin] == [$die xMin]}] }
    }
    if {!$placed} { lappend misplaced $name }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges, misplaced: [llength $misplaced] [lrange $misplaced 0 9]"

# routing layers: signals on M7 and below, supply pins on M8 and M9
set tech [[ord::get_db] getTech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check [expr {$top_layer eq "M7"}] "top signal layer $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && $level > 7) || ($supply && $level < 8)} { lappend high_pins [$bterm getName] }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "pin layers, wrong: [lsort -unique $high_pins]"

# outline frozen at RTL freeze: the die and core boxes themselves, so that a
# box of the right size in the wrong place fails too
set frozen_die {0 0 276.102 72.36}
set frozen_core {2.16 2.16 273.942 70.2}
proc box_microns {box} { list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] }
set die_box [box_microns $die]
set core_box [box_microns $core]
set outline_kept 1
foreach value [concat $die_box $core_box] frozen [concat $frozen_die $frozen_core] {
    if {abs($value - $frozen) > 0.0005} { set outline_kept 0 }
}
check $outline_kept "outline die ($die_box) core ($core_box) um, frozen die ($frozen_die) core ($frozen_core)"
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
check [expr {$die_area <= 19978.75}] [format "die area %.2f um2, at most 19,978.75" $die_area]

if {$stage eq "floorplan"} {
    # utilization of the synthesized cells and the macros, without taps
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $area / $core_area}]
    check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] [format "utilization %.2f%% at the floorplan" $utilization]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    check [expr {abs($aspect - $aspect_target) <= 0.1}] [format "core %.2f x %.2f um, aspect %.2f" [microns [$core dx]] [microns [$core dy]] $aspect]
} else {
    # each chain from scan_in[i] to scan_out[i], through scan inputs and
    # buffers, hold cells among them once the layout is routed
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    proc next_scan_input {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $inst [[$inst findITerm QN] getNet]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend found {*}[next_scan_input [[$inst findITerm Y] getNet]]
            }
        }
        return $found
    }
    # through buffers to the port, and through the AND gate that holds the
    # port at 0 while test_mode is low
    proc reaches_port {net name} {
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set through [expr {[regexp {^(BUF|INV|HB)} $master] || ([regexp {^AND2} $master] && [[$iterm getMTerm] getName] eq "A")}]
            if {[$iterm isInputSignal] && $through} {
                if {[reaches_port [[$inst findITerm Y] getNet] $name]} { return 1 }
            }
        }
        return 0
    }
    set lengths {}
    set stitched 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set whole 0
        while {1} {
            if {[reaches_port $net "scan_out\[$chain\]"]} { set whole 1; break }
            set next [next_scan_input $net]
            if {[llength $next] != 1} break
            lassign [lindex $next 0] inst net
            incr length
            if {$length > $scan_flops} break
        }
        check $whole "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
        lappend lengths $length
        incr stitched $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check [expr {$spread <= 1}] "chain lengths $lengths"
    check [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the chains"

    # the synchronizer's first stage stays off the chains
    set first_stage_scan 0
    foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} { incr first_stage_scan }
            }
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            incr first_stage_scan
        }
    }
    check [expr {$first_stage_scan == 0}] "no scan flop takes rst_n"

    # scan_en reaches every scan enable through a tree of buffers and
    # inverter pairs, and no other load; the repairs size the tree by load
    # and slew, so the fanout bound only catches a net that drives the
    # enables by itself; test_mode gates the scan outputs
    set fanouts {}
    set enables 0
    set output_gates 0
    set others {}
    proc follow_tree {net inverted} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        lappend ::fanouts [llength $loads]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                follow_tree [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^(CK)?INV} $master]} {
                follow_tree [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {!$inverted && [regexp {^(SDFH|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE"} {
                incr ::enables
            } elseif {!$inverted && [regexp {^AND2} $master] && [[$iterm getMTerm] getName] eq "B"} {
                incr ::output_gates
            } else {
                lappend ::others "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    follow_tree [[$block findBTerm scan_en] getNet] 0
    set largest [tcl::mathfunc::max {*}$fanouts]
    check [expr {$enables >= $scan_flops && $largest <= 100}] "scan_en tree reaches $enables scan enables, largest fanout $largest"
    check [expr {$output_gates == 0}] "scan_en gates no scan output: $output_gates"
    check [expr {[llength $others] == 0}] "scan_en reaches nothing else: [lrange $others 0 4]"
    set enables 0
    set output_gates 0
    set others {}
    follow_tree [[$block findBTerm test_mode] getNet] 0
    check [expr {$output_gates == $chain_count}] "test_mode gates $output_gates scan outputs"
}

if {$failures} {
    puts "check floorplan: $failures failures"
    exit 1
}
puts "check floorplan: $stage passed"
