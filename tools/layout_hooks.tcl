# laypnr's own options and steps for the layout scripts in flow/, which use
# OpenROAD's commands only and take these through hook_options and run_hook
# (flow/setup.tcl). The make include names this file in FLOW_TOOL_HOOKS.

# the tree builder trades skew for timing unless it is bounded
set hook_options(clock_tree) {-max_skew 20}

# pads only the ends that miss the margin, not those that meet it narrowly
set hook_options(hold_repair_missed_only) {-hold_missed_only}

# extraction for timing after routing, and the exact mode for the final SPEF
set hook_options(extract_for_timing) {-for_timing}
set hook_options(extract_final) {-exact}

# the minimum period with the port delays scaled with the clock
set hook_options(clock_min_period) {-scale_port_delays}

# repair on the extracted wires, rerouted round by round
set hook_step(routed_repair) {
    set_extraction_rules_file $extraction_rules
    repair_routed_timing -hold_margin $hold_margin -extract_args "-ext_model_file $extraction_rules" \
        -route_args "-output_drc $drc_report"
}

# the router's check of the finished wires, without routing
set hook_step(route_check) {
    detailed_route -check_only -output_drc $drc_report
}

# the failing paths of the final layout as a table
set hook_step(final_reports) {
    report_failing_paths -format tsv -file $reports/6_failing_paths.tsv
}
