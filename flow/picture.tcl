# Layout picture from a DEF

set lef $::env(PLATFORM_DIR)/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
    read_lef $lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, pins and the clock tree, without signal wires, the power grid and tracks
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} $::env(PICTURE)
