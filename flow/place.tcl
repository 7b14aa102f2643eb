source [file dirname [info script]]/setup.tcl
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner, before the clock tree
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_group staging -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
