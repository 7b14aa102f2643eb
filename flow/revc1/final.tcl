# Revision C1's final timing and netlist on the spliced layout, with the
# parasitics that flow/revb/extract.tcl extracted from it as sign-off does
set corners {SS FF}
source [file dirname [info script]]/../setup.tcl
set ::clock_tree_built 1
read_spef $::env(FLOW_PARASITICS)
read_sdc $::env(FLOW_SDC)
set reports $build/reports
file mkdir $reports

# the router's check of the spliced wires
set drc_report $reports/6_final_drc.rpt
run_hook route_check
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco: $violations router violations on the spliced layout"

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/6_setup_ss.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/6_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/6_hold_ff.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/6_hold_ff.rpt

# the edit's path: the fill decode through the spares
report_checks -through [get_pins -of_objects [get_nets revc1_fill_decode] -filter "direction == output"] \
    -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $reports/6_eco_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_limits.rpt
report_clock_min_period {*}[hook_options clock_min_period]
run_hook final_reports

unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -violators

write_db $build/6_final.odb
write_verilog $build/6_final.v
if {$violations > 0} { error "the spliced layout has $violations router violations, see $drc_report" }
