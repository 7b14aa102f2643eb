# Revision B's final timing, netlist and SPEF: the parasitics are those that
# flow/revb/extract.tcl extracted from the closed layout as sign-off extracts
# them (FLOW_PARASITICS), read before the constraints as sign-off reads them
set corners {SS FF}
source [file dirname [info script]]/../setup.tcl
set ::clock_tree_built 1
read_spef $::env(FLOW_PARASITICS)
read_sdc $::env(FLOW_SDC)
set reports $build/reports
file mkdir $reports

# timing on the extracted wires, setup at SS and hold at FF
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/6_setup_ss.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/6_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/6_hold_ff.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/6_hold_ff.rpt
report_checks -path_group staging -path_delay max -scenes ss -digits 1 > $reports/6_staging.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_limits.rpt
report_clock_min_period {*}[hook_options clock_min_period]
run_hook final_reports

# sign-off holds the constant scan nets to their slew limits too
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -violators

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
