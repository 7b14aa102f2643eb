set corners FF
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1

# both modes at FF, since the shift mode's hold repair adds cells too; the
# parasitics are read once both scenes stand, so that both get them
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
define_scene shift_ff -mode shift -liberty [lmap library [get_libs *] { get_name $library }]
read_spef $::env(FLOW_PARASITICS)

set block [ord::get_db_block]

# the cells that hold repair inserted, by the name it gives them
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_cells $inst }
}
if {[llength $hold_cells] == 0} {
    puts "hold_cells: no hold cell found"
    exit 1
}
proc is_hold {inst} { regexp {^hold[0-9]+$} [$inst getName] }
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# each hold cell is counted by the worst hold path through it: its endpoint's
# kind, and for register data pins the kind of its startpoint
proc path_class {path} {
    if {$path eq ""} { return untimed }
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} { return output_port }
    set cell [get_cells -of_objects $end]
    if {[get_property $cell is_memory]} { return macro_input }
    switch [get_property $end lib_pin_name] {
        SI { return scan_input }
        SE { return scan_enable }
    }
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} { return input_port }
    if {[get_property [get_cells -of_objects $start] is_memory]} { return macro_output }
    return register
}

set classes {}
set examples {}
foreach inst $hold_cells {
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    set path [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
    set class [path_class $path]
    dict incr classes $class
    if {$path ne "" && [llength [dict get [dict merge [dict create $class {}] $examples] $class]] < 3} {
        dict lappend examples $class [get_full_name [get_property $path endpoint]]
    }
}

puts [format "hold_cells total %d" [llength $hold_cells]]
foreach class [lsort [dict keys $classes]] {
    set shown [expr {[dict exists $examples $class] ? [join [dict get $examples $class] {, }] : ""}]
    puts [format "hold_cells class %-13s cells %5d  e.g. %s" $class [dict get $classes $class] $shown]
}

# a level's targets (FLOW_HOLD_TARGETS, pairs of class or total and the most cells)
set misses 0
if {[info exists ::env(FLOW_HOLD_TARGETS)]} {
    dict for {class most} $::env(FLOW_HOLD_TARGETS) {
        if {$class eq "total"} {
            set count [llength $hold_cells]
        } else {
            set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
        }
        set passed [expr {$count <= $most}]
        if {!$passed} { incr misses }
        puts [format "hold_cells check %s %s %d cells, at most %d" [expr {$passed ? "pass" : "FAIL"}] $class $count $most]
    }
}

# one worst hold path into each memory, with the clock paths in full
foreach memory [get_cells -filter "is_memory == 1" *] {
    set inputs [get_pins -of_objects $memory -filter "direction == input"]
    set path [lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0]
    puts [format "hold_cells macro %-30s worst hold slack %6.1f" [get_name $memory] [get_property $path slack]]
    report_checks -to $inputs -path_delay min -format full_clock_expanded -digits 1
}

if {$misses} {
    puts "hold_cells: $misses targets missed"
    exit 1
}
