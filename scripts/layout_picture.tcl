# Layout picture of a placed or routed DEF, for the README
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(LAYOUT_DEF)

# Supply nets and the upper grid layers hide the cells, so they are left out
save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Layers/M7 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M5 false} \
    $::env(LAYOUT_PNG)
