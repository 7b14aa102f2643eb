lassign $argv platform build sdc top
set sources [lrange $argv 4 end]
set nldm $platform/lib/NLDM

set_thread_count 4

# slow corner, lvt first so that it sets the units and the flops
foreach vt {L SL} {
    set flavour [dict get {L LVT SL SLVT} $vt]
    read_liberty \
        $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# cells the layout can't use
# plain flops are single-drive DFFHQN so that each has an SDFHx1 twin for the scan swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# registers stay as written, so that the layout and the checks find every one by name
set_keep_hierarchy -all -across
set_keep_hierarchy tex_staging
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $build/synth_stages
report_results
report_cell_usage -flat
report_estimate -path_count 4

write_netlist -flat -paths $build/1_synth.v
