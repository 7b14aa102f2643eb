source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_PARASITICS)

set period [get_property [get_clocks gpu_clk] period]
puts [format "preview_period_ps %.1f" $period]
puts "preview_input $::env(FLOW_INPUT)"

# a unit by the first part of a name; an endpoint without one is a port, and
# a cell without one was added by the layout flow (tree, repair and hold cells)
proc unit_of {name {bare port}} {
    if {[string first . $name] < 0} { return $bare }
    return [lindex [split $name .] 0]
}

# every failing endpoint once, with its worst path
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set bins {0 -10 -20 -40 -60 -100}
array set by_unit {}
array set by_bin {}
set worst 0.0
set total 0.0
foreach path $paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set unit [unit_of $end]
    if {![info exists by_unit($unit)]} { set by_unit($unit) {0 0.0 0.0} }
    lassign $by_unit($unit) count unit_worst unit_total
    set by_unit($unit) [list [incr count] [expr {min($unit_worst, $slack)}] [expr {$unit_total + $slack}]]
    set bin "<[lindex $bins end]"
    for {set i 0} {$i < [llength $bins] - 1} {incr i} {
        if {$slack < [lindex $bins $i] && $slack >= [lindex $bins [expr {$i + 1}]]} {
            set bin "[lindex $bins $i]..[lindex $bins [expr {$i + 1}]]"
            break
        }
    }
    incr by_bin($bin)
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
}
puts [format "preview_failing_endpoints %d" [llength $paths]]
puts [format "preview_worst_slack_ps %.1f" $worst]
puts [format "preview_tns_ps %.1f" $total]
foreach unit [lsort [array names by_unit]] {
    lassign $by_unit($unit) count unit_worst unit_total
    puts [format "preview_unit %s %d %.1f %.1f" $unit $count $unit_worst $unit_total]
}
foreach i [lsort -dictionary [array names by_bin]] {
    puts "preview_bin $i $by_bin($i)"
}

# the cells on the failing cones: those with an output on a failing path,
# against all cells that have a timing model (taps and fill aside)
set block [ord::get_db_block]
set cells 0
set failing 0
array set failing_by_unit {}
array set failing_by_kind {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} { continue }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { continue }
    incr cells
    set sta_cell [get_cells -quiet [$inst getName]]
    if {$sta_cell eq ""} { continue }
    set worst_pin ""
    foreach pin [get_pins -quiet -of_objects $sta_cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 0} { set worst_pin $pin; break }
    }
    if {$worst_pin eq ""} { continue }
    incr failing
    incr failing_by_unit([unit_of [$inst getName] layout_flow])
    set kind [expr {[regexp {^hold[0-9]+$} [$inst getName]] ? "hold_cell" : [regsub {x[0-9p]+_ASAP7.*$} [$master getName] {}]}]
    incr failing_by_kind($kind)
}
puts [format "preview_cone_cells %d of %d (%.1f%%)" $failing $cells [expr {100.0 * $failing / $cells}]]
foreach unit [lsort [array names failing_by_unit]] {
    puts "preview_cone_unit $unit $failing_by_unit($unit)"
}
set kinds [lsort -stride 2 -index 1 -integer -decreasing [array get failing_by_kind]]
puts "preview_cone_kinds [lrange $kinds 0 39]"

# the staging group
set staging [find_timing_paths -path_group staging -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set staging_worst [get_property [lindex [find_timing_paths -path_group staging -path_delay max -group_path_count 1] 0] slack]
puts [format "preview_staging %d failing, worst %.1f" [llength $staging] $staging_worst]

# paths from the named input ports, stage by stage, with the hold cells on them
foreach port $::env(FLOW_PORTS) {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts "preview_port $port no timed path"
        continue
    }
    set hold_delay 0.0
    set hold_count 0
    set previous 0.0
    set stage_list {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        set inst [lindex [split $name /] 0]
        if {[get_property $pin direction] eq "output" && [regexp {^hold[0-9]+$} $inst]} {
            incr hold_count
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
        }
        lappend stage_list [format "%s %.1f" $name [expr {$arrival - $previous}]]
        set previous $arrival
    }
    puts [format "preview_port %s slack %.1f to %s, %d hold cells %.1f ps" $port [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] $hold_count $hold_delay]
    foreach stage $stage_list { puts "preview_port_stage $port $stage" }
}
