# Revision C's clock tree: revision B's (flow/revb/cts.tcl), with the spare
# flops off the clock while the tree is built. As sinks of their own, the 41
# spare flops spread over the core doubled the tree (1,063 buffers against
# 516 without them); each goes onto the ungated leaf whose driver stands
# nearest, as a load of that leaf.
set corners {SS FF}
source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/../clock.tcl
source [file dirname [info script]]/../scan.tcl
source [file dirname [info script]]/../revb/scan_order.tcl
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm gpu_clk] getNet]

# clock wires are priced as M5, which has a third of the platform's resistance
set_wire_rc -clock -layer M5

# the memories come off the clock while the tree is built and go onto it after
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend memory_pins $iterm }
}
foreach iterm $memory_pins { $iterm disconnect }
puts "cts: [llength $memory_pins] memory clock pins taken off gpu_clk"

# spare flops
set spare_pins {}
foreach iterm [$clock_net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} { lappend spare_pins $iterm }
}
foreach iterm $spare_pins { $iterm disconnect }
puts "cts: [llength $spare_pins] spare flop clock pins taken off gpu_clk"

# A clock gate whose registers lie far apart gets a copy beside each group of
# far registers, with the same inputs: below one gate the tree builder drew
# wires of 100 um and more to single registers, whose clock then came 10 to
# 20 ps after the rest of the tree once routed (the plan, Revision B). Sinks
# more than clone_reach um from the median of their gate's sinks are grouped
# by distance, and each group takes one copy.
proc clone_far_clock_gates {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clones 0
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks $iterm }
        }
        if {[llength $sinks] < 4} continue
        set xs [lsort -real [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]]
        set ys [lsort -real [lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]]
        set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
        set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
        set far {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $middle_x) + abs($y - $middle_y) > $reach * $dbu} { lappend far [list $x $y $iterm] }
        }
        if {![llength $far]} continue
        # groups along x, each within reach of its first sink
        set groups {}
        set group {}
        foreach entry [lsort -real -index 0 $far] {
            if {[llength $group] && abs([lindex $entry 0] - [lindex $group 0 0]) + abs([lindex $entry 1] - [lindex $group 0 1]) > $reach * $dbu} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        lappend groups $group
        set index 0
        foreach group $groups {
            set x [expr {int([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group])}]
            set y [expr {int([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group])}]
            set name "[$inst getName]_copy$index"
            set clone [odb::dbInst_create $block $master $name]
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
            incr clones
            incr index
            puts [format "cts: %s copied for %d registers near %.1f %.1f" [$inst getName] [llength $group] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    puts "cts: $clones clock gate copies take $moved registers"
}
clone_far_clock_gates $clone_reach
detailed_placement

# delay at the head of the shared trunk, beside the pin: every register gets it
set bank [$block findInst u_bank0.u_ram]
set trunk_y [expr {([[$bank getBBox] yMax] + [$core yMax]) / 2.0 / $dbu}]
set pin_y [expr {[[[$block findBTerm gpu_clk] getBBox] yMin] / double($dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set pin_location [list [expr {[$core xMin] / double($dbu) + 1.0}] $pin_y]
set net gpu_clk
set trunk {}
set index 0
foreach cell $trunk_delay_cells {
    set buffer [insert_buffer -net $net -buffer_cell $cell -location $pin_location \
        -buffer_name clock_delay_$index -net_name clock_delay_$index]
    lappend trunk $buffer
    set net [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    puts "cts: trunk delay cell [get_name $buffer] ($cell)"
    incr index
}

# trunk from the west pin along the long axis to the middle of the strip
set trunk_spacing 70.0
set stops [expr {int(ceil($middle_x / $trunk_spacing))}]
set trunk_buffer BUFx12f_ASAP7_75t_$clock_flavour
for {set stop 0} {$stop <= $stops} {incr stop} {
    if {$stop == 0} {
        set location $pin_location
    } else {
        set location [list [expr {$middle_x * $stop / $stops}] $trunk_y]
    }
    set buffer [insert_buffer -net $net -buffer_cell $trunk_buffer -location $location \
        -buffer_name clock_trunk_$stop -net_name clock_trunk_$stop]
    lappend trunk $buffer
    set net [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    puts [format "cts: trunk buffer %s at %.1f %.1f" [get_name $buffer] {*}$location]
}
set_dont_touch $trunk
detailed_placement

set tree_buffers [lmap cell {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} { string cat $cell _ASAP7_75t_$clock_flavour }]
if {$clock_flavour eq "SL"} { unset_dont_use $tree_buffers }
clock_tree_synthesis -buf_list $tree_buffers {*}$clock_tree_options {*}[hook_options clock_tree]

# arrivals from here on: the tree stands and the port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# the rising arrival at a pin, midway between early and late, at a scene
proc arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(gpu_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival of gpu_clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# the mean arrival over all register clock pins at a scene, as the port budgets count it
proc mean_register_arrival {scene} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
        set sum [expr {$sum + [arrival $pin $scene]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# ungated nets of the tree below the trunk, which a new leaf may hang on
proc tree_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} continue
        if {[clock_gate_above $net] ne "NULL"} continue
        lappend nets $net
    }
    return $nets
}

# a leaf buffer for the given sink pins, hung on a net of the tree: the nets
# whose driver stands within reach um of the sinks are ranked by the arrivals
# that a leaf buffer beside their driver would give (driver arrival, plus
# leaf_base at the scene and leaf_per_um ps for each um to the sinks), the best few are
# tried in turn on the placement's estimates, and the one whose arrivals come
# nearest the targets (a dict of scene and ps) stays. A net takes at most one
# new leaf, so that no net of the tree gets several new loads.
set leaf_base {ss 27.0 ff 16.0}
set leaf_stage {ss 20.0 ff 12.0}
set leaf_per_um 0.68
set leaf_tries 10
set hung_nets {}
proc hang_leaf {iterms targets name cell reach {two_stages 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double($dbu) / [llength $iterms]}]
        set y [expr {$y + $pin_y / double($dbu) / [llength $iterms]}]
    }
    set ranked {}
    foreach net [tree_nets] {
        if {[dict exists $::hung_nets [$net getName]]} continue
        set driver [net_driver $net]
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
        if {$distance > $reach} continue
        set gap 0.0
        dict for {scene target} $targets {
            set at [arrival [get_pins [$driver getName]/Y] $scene]
            set base [dict get $::leaf_base $scene]
            if {$two_stages} { set base [expr {$base + [dict get $::leaf_stage $scene]}] }
            set predicted [expr {$at + $base + $::leaf_per_um * $distance}]
            set gap [expr {max($gap, abs($predicted - $target))}]
        }
        lappend ranked [list $gap [$net getName] $net $driver_x $driver_y]
    }
    if {![llength $ranked]} { error "no tree net within $reach um of the sinks of $name" }
    set ranked [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 [expr {$::leaf_tries - 1}]]

    # the buffer goes in on the first net, beside its driver, and is moved to
    # each of the others. Where the sinks' load is large (a memory's clock pin
    # takes 25 fF) a second buffer stands beside them, driven by the first,
    # since one buffer at the driver left 52 ps of slew at the far end of its
    # wire at TT, and one beside the sinks put the wire on the tree's net.
    lassign [lindex $ranked 0] gap net_name net driver_x driver_y
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    set load_pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set measured [lindex $load_pins 0]
    if {$two_stages} {
        set tail [insert_buffer -load_pins $load_pins -buffer_cell $cell -location [list $x $y] \
            -buffer_name clock_${name}_pin -net_name clock_${name}_pin]
        set load_pins [get_pins [get_name $tail]/A]
    }
    set buffer [insert_buffer -load_pins $load_pins -buffer_cell $cell \
        -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
        -buffer_name clock_$name -net_name clock_$name]
    set inst [$block findInst [get_name $buffer]]
    set best {}
    foreach candidate $ranked {
        lassign $candidate gap net_name net driver_x driver_y
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $net
        $inst setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
        estimate_parasitics -placement
        set cost 0.0
        set reached {}
        dict for {scene target} $targets {
            set at [arrival $measured $scene]
            dict set reached $scene $at
            set cost [expr {max($cost, abs($at - $target))}]
        }
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net_name $net $driver_x $driver_y $reached] }
    }
    lassign $best cost net_name net driver_x driver_y reached
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    $inst setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
    dict set ::hung_nets $net_name 1
    set text [join [lmap {scene at} $reached { format "%.1f ps at %s, target %.1f" $at [string toupper $scene] [dict get $targets $scene] }] "; "]
    puts "cts: $name hung on $net_name: $text"
}

# each spare flop on the ungated leaf net whose driver stands nearest
set leaves {}
foreach net [tree_nets] {
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers} { lappend leaves [list $net {*}[lrange [[[net_driver $net] findITerm Y] getAvgXY] 1 2]] }
}
foreach iterm $spare_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach leaf $leaves {
        lassign $leaf net driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    $iterm connect [lindex $best 1]
}
puts "cts: [llength $spare_pins] spare flops on the nearest of [llength $leaves] ungated leaves"

estimate_parasitics -placement
set mean_ff [mean_register_arrival ff]
puts [format "cts: mean register arrival before the memories %.1f ps at SS, %.1f ps at FF" [mean_register_arrival ss] $mean_ff]

# each tile macro: a leaf buffer for its write clock and one for its read
# clock, at the registers' mean arrival at SS and FF
set memory_buffer BUFx12f_ASAP7_75t_$clock_flavour
set mean_ss [mean_register_arrival ss]
set banks {}
foreach iterm $memory_pins {
    set macro [$iterm getInst]
    if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} {
        lappend banks $iterm
        continue
    }
    set name [regsub {\..*} [$macro getName] ""]_[[$iterm getMTerm] getName]
    hang_leaf [list $iterm] [dict create ss $mean_ss ff $mean_ff] $name $memory_buffer 80 1
}

# each texel bank: a leaf buffer of its own, its clock bank_clock_advance ps
# ahead of the registers' mean at FF
foreach iterm $banks {
    set name [regsub {\..*} [[$iterm getInst] getName] ""]
    hang_leaf [list $iterm] [dict create ff [expr {$mean_ff - $bank_clock_advance}]] $name $memory_buffer 80 1
}

# the reset synchronizer's three flops: a leaf of their own at the mean
set reset_pins {}
foreach inst [$block getInsts] {
    if {[string match u_reset_sync.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend reset_pins [$inst findITerm CLK]
    }
}
if {[llength $reset_pins] != 3} { error "the reset synchronizer has [llength $reset_pins] flops, not 3" }
hang_leaf $reset_pins [dict create ss $mean_ss ff $mean_ff] u_reset_sync BUFx4_ASAP7_75t_$clock_flavour 80

detailed_placement
if {$clock_flavour eq "SL"} { set_dont_use $tree_buffers }

restitch_scan_chains_by_tree

read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
puts [format "cts: mean register arrival %.1f ps at SS, %.1f ps at FF" [mean_register_arrival ss] [mean_register_arrival ff]]
report_clock_latency -scenes ss
report_clock_latency -scenes ff

# repair at both corners, setup at SS to the level's margin and hold at FF,
# hold last; hold repair may use the kit's delay cells
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {$slvt_margin ne ""} {
    swap_to_slvt $slvt_margin $slvt_limit tree
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 10 -format end
report_checks -path_group staging -path_delay max -scenes ss -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build/4_cts.odb
write_def $build/4_cts.def
