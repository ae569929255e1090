# Layout picture

# Read the layout as DEF
set platform_dir /opt/orfs/flow/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins, with the power grid left out
# Narrower pictures drop the standard cells, which are then under a pixel wide.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} $::env(PICTURE_PNG)
