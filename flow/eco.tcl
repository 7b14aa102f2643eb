set corners {SS FF}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
# the parasitics before the constraints, as sign-off reads them, since the
# port delays count from the mean clock arrival as the SDC is read; read again
# once the shift mode's scenes stand, for them
read_spef $build/6_final.spef
read_sdc -mode func $::env(FLOW_SDC)

# hold is repaired in both modes, as on the extracted wires of the routing stage
read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
foreach corner {SS FF} {
    set libraries [lmap library [get_libs *] {
        set name [get_name $library]
        if {[string match *_${corner}_* $name] || [string match fake* $name]} { set name } else continue
    }]
    define_scene shift_[string tolower $corner] -mode shift -liberty $libraries
}
# new scenes start without wire values for the estimates of the nets that the
# repairs touch, so the platform's values are set again for all scenes
source $platform/setRC.tcl
read_spef $build/6_final.spef
set reports $build/reports
file mkdir $reports

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells other than fillers
proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr count }
    }
    return $count
}
set cells_before [logic_cells]

# repairs on the extracted wires; the routes of the nets they touch are made
# again at the end of the incremental session, and the rest stay
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
# hold last, after the last sizing, to the level's margin at FF in both modes
repair_timing -hold -hold_margin $hold_margin {*}[hook_options hold_repair_missed_only]
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set drc_report $reports/7_eco_drc.rpt
run_hook route_check
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco: [expr {[logic_cells] - $cells_before}] cells added, $violations router violations"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[hook_options extract_final]
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v
