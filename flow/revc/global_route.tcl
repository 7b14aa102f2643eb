# Revision C: revision B's global routes and repairs, with the double-spacing
# rule on the clock nets above the leaves before routing, and the decaps
# placed locked once the repairs have placed their cells
set corners {SS FF}
source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/clock_rule.tcl
source [file dirname [info script]]/decaps.tcl
source [file dirname [info script]]/decap_share.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)

# the tree was built without a rule (-apply_ndr none), because the repair
# after a tree built with one is known to stop, and its rule would miss the
# trunk and its delay cells
assign_clock_rule $clock_rule

# signals stay on M2 to M7 as the floorplan set them; the memories obstruct M1
# to M4, so only M5 to M7 pass over them; global_route stops with an error
# where overflow remains
global_route -congestion_iterations 100 -verbose

# repair on the routes, setup at SS and hold at FF
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {$slvt_margin ne ""} {
    swap_to_slvt $slvt_margin $slvt_limit global_routes
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin

# scan_en and test_mode are constants in the functional mode, and the repairs
# pass over constant nets, so the scan_en tree is sized for slew with them lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
read_sdc $::env(FLOW_SDC)

# the shift mode leaves scan_en free and drives rst_n straight into the
# bypassed synchronizer, so those paths get their hold repair in scenes of
# that mode
read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
foreach corner {SS FF} {
    set libraries [lmap library [get_libs *] {
        set name [get_name $library]
        if {[string match *_${corner}_* $name] || [string match fake* $name]} { set name } else continue
    }]
    define_scene shift_[string tolower $corner] -mode shift -liberty $libraries
}

# new scenes start without wire values, and estimates from none gave every
# wire zero delay, so the platform's values are set again for all scenes
source $platform/setRC.tcl
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin {*}[hook_options hold_repair_missed_only]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations 100 -verbose

# decaps
place_decaps $decap_share {*}$decap_bins
check_placement -verbose

estimate_parasitics -global_routing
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

# detailed routing starts only from routes that miss setup by under 2% of the period
set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
if {$worst < -20} { error "setup misses by [expr {-$worst}] ps on the global routes" }

global_connect
write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
