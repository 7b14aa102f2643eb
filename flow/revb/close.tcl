# One round of revision B's closing repairs on the routed layout, on the
# parasitics that flow/revb/extract.tcl extracted from it as sign-off does
# (FLOW_PARASITICS). Both modes at both corners: setup at SS, hold at FF to
# the level's margin. A round that finds nothing to repair writes the layout
# as it came; otherwise the repaired cells are placed, the touched nets routed
# again in place, and the next round extracts the result.
set corners {SS FF}
source [file dirname [info script]]/../setup.tcl
set ::clock_tree_built 1
# the parasitics before the constraints, as sign-off reads them: the port
# budgets count from the register nearest the mean arrival, which the SDC
# picks as it is read; read again once the shift scenes stand, for them
read_spef $::env(FLOW_PARASITICS)
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
foreach corner {SS FF} {
    set libraries [lmap library [get_libs *] {
        set name [get_name $library]
        if {[string match *_${corner}_* $name] || [string match fake* $name]} { set name } else continue
    }]
    define_scene shift_[string tolower $corner] -mode shift -liberty $libraries
}
read_spef $::env(FLOW_PARASITICS)
set reports $build/reports
file mkdir $reports
set round $::env(FLOW_ROUND)

# the endpoints that miss: setup under 0 at SS, hold under the margin at FF
proc missing {} {
    set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
    set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $::hold_margin]]
    return [list $setup $hold]
}
lassign [missing] setup_missing hold_missing
proc worst {side} { get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0] slack }
set worst_setup [worst max]
set worst_hold [worst min]
puts [format "close: round %d on sign-off's parasitics: setup %.1f ps, hold %.1f ps; %d endpoints under 0 ps of setup, %d under %s ps of hold" \
    $round $worst_setup $worst_hold $setup_missing $hold_missing $hold_margin]

proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr count }
    }
    return $count
}

if {$setup_missing == 0 && $hold_missing == 0} {
    puts "close: round $round has nothing to repair"
} else {
    set cells_before [logic_cells]
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    remove_fillers
    global_route -start_incremental
    if {$setup_missing} { repair_timing -setup -skip_pin_swap }
    # hold last, after the last sizing
    repair_timing -hold -hold_margin $hold_margin {*}[hook_options hold_repair_missed_only]
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    set drc_report $reports/5_3_close_drc_$round.rpt
    detailed_route -output_drc $drc_report -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
    run_hook route_check
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "close: round $round added [expr {[logic_cells] - $cells_before}] cells, $violations router violations"
    if {$violations} { error "the router leaves $violations violations in round $round" }
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
