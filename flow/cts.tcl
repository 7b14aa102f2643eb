set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/scan.tcl
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm gpu_clk] getNet]

# clock wires are priced as M5, which has a third of the platform's resistance
set_wire_rc -clock -layer M5

# the tree builder would put the memories on a tree of their own, far ahead of
# their registers, so their clock pins come off the clock here and go onto the
# register tree once it stands
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend memory_pins $iterm }
}
foreach iterm $memory_pins { $iterm disconnect }
puts "cts: [llength $memory_pins] memory clock pins taken off gpu_clk"

# trunk from the west pin along the long axis to the middle of the strip, at
# mid-height of the rows above the banks
set bank [$block findInst u_bank0.u_ram]
set trunk_y [expr {([[$bank getBBox] yMax] + [$core yMax]) / 2.0 / $dbu}]
set pin_y [expr {[[[$block findBTerm gpu_clk] getBBox] yMin] / double($dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set trunk_spacing 70.0
set stops [expr {int(ceil($middle_x / $trunk_spacing))}]
set trunk_buffer BUFx12f_ASAP7_75t_$clock_flavour
set net gpu_clk
set trunk {}
for {set stop 0} {$stop <= $stops} {incr stop} {
    if {$stop == 0} {
        set location [list [expr {[$core xMin] / double($dbu) + 1.0}] $pin_y]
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

# the tree below the tap, in buffers of the level's clock flavour; SLVT ones
# are barred to the repairs again once the tree stands
set tree_buffers [lmap cell {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} { string cat $cell _ASAP7_75t_$clock_flavour }]
if {$clock_flavour eq "SL"} { unset_dont_use $tree_buffers }
clock_tree_synthesis -buf_list $tree_buffers {*}$clock_tree_options {*}[hook_options clock_tree]

# each memory gets a leaf buffer of its own beside its clock pins, on the net
# that feeds the nearest ungated leaf of the registers
set memory_buffer BUFx12f_ASAP7_75t_$clock_flavour
foreach iterm $memory_pins { dict lappend memories [[$iterm getInst] getName] $iterm }
dict for {name pins} $memories {
    set leaf [memory_leaf [lindex $pins 0]]
    set parent [[[net_driver $leaf] findITerm A] getNet]
    foreach iterm $pins { $iterm connect $parent }
    set macro [[lindex $pins 0] getInst]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set outward [expr {$pin_x > ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2 ? 1 : -1}]
    set location [list [expr {($pin_x + $outward * 3 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    set load_pins [lmap iterm $pins { get_pins $name/[[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -load_pins $load_pins -buffer_cell $memory_buffer -location $location \
        -buffer_name clock_[regsub {\..*} $name ""] -net_name clock_[regsub {\..*} $name ""]]
    puts "cts: $name clocked by [get_name $buffer] from [$parent getName]"
}
detailed_placement
if {$clock_flavour eq "SL"} { set_dont_use $tree_buffers }

restitch_scan_chains

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -scenes ss
report_clock_latency -scenes ff

# repair at both corners, setup at SS and hold at FF; hold repair may use the
# kit's delay cells, with which it took a third fewer cells than with buffers
repair_timing -setup
if {$slvt_margin ne ""} {
    swap_to_slvt $slvt_margin $slvt_limit tree
    repair_timing -setup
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
