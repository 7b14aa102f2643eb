set corners {SS FF}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set reports $build/reports
file mkdir $reports

detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

# the repair on the extracted wires covers the shift mode too: on the global
# routes the bypassed reset synchronizer's input looked 2.4 ps from missing
# its functional bound, where sign-off reads 42.7 ps, so its hold in the shift
# mode was left 5.5 ps short there
read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
foreach corner {SS FF} {
    set libraries [lmap library [get_libs *] {
        set name [get_name $library]
        if {[string match *_${corner}_* $name] || [string match fake* $name]} { set name } else continue
    }]
    define_scene shift_[string tolower $corner] -mode shift -liberty $libraries
}
source $platform/setRC.tcl

# repair on extracted wires, routed again round by round: a step of the tool's
# own, which takes the hold margin, the extraction rules and the report below
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set extraction_rules $platform/rcx_patterns.rules
set drc_report $reports/5_2_route_drc.rpt
run_hook routed_repair

# fillers only, no decaps, so that nothing new meets the routed wires; the taps stay
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this finds nothing by design
check_antennas -report_file $reports/5_2_antenna.rpt
# the router checks the finished wires again, fillers included, into $drc_report
run_hook route_check
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations router violations"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[hook_options extract_for_timing]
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

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
