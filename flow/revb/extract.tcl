# Extraction of a routed layout as sign-off extracts it: the DEF read into
# OpenROAD with the kit's LEFs, the cuts given the kit's resistance (as in
# flow/setup.tcl), and the kit's extraction rules, which have one model for
# every corner. The closing repairs of revision B and its final timing read
# this SPEF, since the flow's own extraction read long clock wires and some
# hold endpoints up to 9 ps faster than sign-off's (see the plan, Revision B).
set platform $::env(FLOW_PLATFORM)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(FLOW_DEF)
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets into $::env(FLOW_SPEF)"
