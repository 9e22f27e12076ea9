set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(LAYOUT_DEF)

# Standard cells are drawn only at 0.25 um a pixel or finer.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(LAYOUT_PNG)
