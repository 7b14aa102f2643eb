# Revision C1's routing session: the edit's nets alone, every other net held
# as special wiring (scripts/eco_route_def.py), so that the router moves no
# wire that revision C has
set platform $::env(FLOW_PLATFORM)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(FLOW_DEF)
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -verbose
detailed_route -output_drc $::env(FLOW_DRC) -verbose 1
write_def $::env(FLOW_OUTPUT)
