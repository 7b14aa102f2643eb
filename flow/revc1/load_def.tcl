# the spliced DEF into a database, for the final timing and the views
set platform $::env(FLOW_PLATFORM)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(FLOW_DEF)
set_routing_layers -signal M2-M7 -clock M4-M7
write_db $::env(FLOW_OUTPUT)
