set platform $::env(FLOW_PLATFORM)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
        fakeram_256x64.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(FLOW_DEF)

# signal routing and cells, without the supply straps that hide them
save_image -width 900 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
    $::env(FLOW_PICTURE)
