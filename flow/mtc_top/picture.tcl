# PNG of the top's layout from its DEF
# Environment: DEF, PNG, CHANNEL_VIEWS

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(CHANNEL_VIEWS)/mtc_channel.lef
read_def $::env(DEF)

# cells, macros and pins: the straps would cover the rows
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PNG)
