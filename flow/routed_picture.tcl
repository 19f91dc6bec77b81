# Routed layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(FLOW_DIR)/6_final.def

# Show the signal routing without the grid
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/routed_full.png
