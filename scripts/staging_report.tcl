source [file dirname [info script]]/../flow/setup.tcl

# a placed layout by estimates, a routed one with its tree by its SPEF file
if {[info exists ::env(FLOW_PARASITICS)]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    read_spef $::env(FLOW_PARASITICS)
} else {
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
}

set paths [find_timing_paths -path_group staging -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
    puts "staging report: no timed path in group staging"
    exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
puts "staging_corner $corners"
puts "staging_input $::env(FLOW_INPUT)"
puts "staging_parasitics [expr {[info exists ::env(FLOW_PARASITICS)] ? $::env(FLOW_PARASITICS) : "placement estimate"}]"

# worst read path, where an input pin takes the delay of the net before it
# and an output pin that of its cell
set start [get_property $path startpoint]
puts "staging_path_startpoint [get_full_name $start]"
puts "staging_path_endpoint [get_full_name [get_property $path endpoint]]"
set stages {}
foreach point [get_property $path points] {
    lappend stages [list [get_property $point pin] [get_property $point arrival]]
}

# the ideal clock before the tree reaches the launching register at its edge,
# whereas the arrival at its clock pin would read the unbuffered clock net
# (read after the stages, because a new search frees the path found above)
set previous 0.0
if {[info exists ::clock_tree_built]} {
    set launch_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
    set previous [get_property $launch_pin arrival_max_rise]
}
puts [format "staging_path_launch_clock_ps %.1f" $previous]
foreach stage $stages {
    lassign $stage pin arrival
    set kind [expr {[get_property $pin direction] eq "output" ? "cell" : "net"}]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts [format "path_stage %s %s %s %.1f %.1f" $kind [get_full_name $pin] $cell [expr {$arrival - $previous}] $arrival]
    set previous $arrival
}
puts [format "staging_path_arrival_ps %.1f" $previous]
puts [format "staging_path_required_ps %.1f" [expr {$previous + $slack}]]

report_checks -path_group staging -path_delay max -fields {input_pins slew cap fanout} -digits 1

# cell area by unit and flavour
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set staging_area 0.0
set staging_cells 0
set staging_slvt 0
set design_cells 0
set design_slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set slvt [string match *_SL [$master getName]]
    incr design_cells
    incr design_slvt $slvt
    if {[string match u_staging.* [$inst getName]]} {
        set staging_area [expr {$staging_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        incr staging_cells
        incr staging_slvt $slvt
    }
}
if {$staging_cells == 0} {
    puts "staging report: no cell of u_staging"
    exit 1
}

puts [format "staging_worst_slack_ps %.1f" $slack]
puts [format "staging_cell_area_um2 %.1f" $staging_area]
puts [format "staging_cells %d" $staging_cells]
puts [format "staging_slvt_pct %.1f" [expr {100.0 * $staging_slvt / $staging_cells}]]
puts [format "design_cells %d" $design_cells]
puts [format "design_slvt_pct %.1f" [expr {100.0 * $design_slvt / $design_cells}]]

# the specification allows SLVT on at most 32% of cells
set slvt_limit 32.0
if {[info exists ::env(SLVT_LIMIT)]} { set slvt_limit $::env(SLVT_LIMIT) }
if {100.0 * $design_slvt / $design_cells > $slvt_limit} {
    puts [format "staging report: SLVT on %.1f%% of cells, over %.1f%%" [expr {100.0 * $design_slvt / $design_cells}] $slvt_limit]
    exit 1
}
