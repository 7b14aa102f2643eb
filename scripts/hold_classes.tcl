set corners {SS FF}
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1

# both modes at FF; the parasitics are read once both scenes stand
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
define_scene shift_ff -mode shift -liberty [lmap library [get_libs *] {
    set name [get_name $library]
    if {[string match *_FF_* $name] || [string match fake* $name]} { set name } else continue
}]
read_spef $::env(FLOW_PARASITICS)

# the kind of a hold path, by its endpoint, and for data pins by its startpoint
proc path_class {path} {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        set name [get_name $start]
        if {$name in {rst_n scan_en}} { return "from_$name" }
        return input_port
    }
    if {[get_property $end is_port]} { return output_port }
    if {[get_property [get_cells -of_objects $end] is_memory]} { return macro_input }
    switch [get_property $end lib_pin_name] {
        SI { return scan_input }
        SE { return scan_enable }
    }
    if {[get_property [get_cells -of_objects $start] is_memory]} { return macro_output }
    return register
}

# the worst path of every endpoint, in each mode
set worst [dict create]
foreach {mode scene} {func ff shift shift_ff} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "hold_classes: no hold path in mode $mode"
        exit 1
    }
    foreach path $paths {
        set key "$mode [path_class $path]"
        set slack [get_property $path slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack [get_full_name [get_property $path endpoint]] [llength $paths]]
        }
    }
}
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack endpoint
    puts [format "hold_classes %-6s %-13s %7.1f ps  %s" {*}$key [expr {$slack * 1.0}] $endpoint]
}
