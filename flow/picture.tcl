# Layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(FLOW_DIR)/3_3_placed.def

# Show cells and macros without the grid and the routing layers
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.2 {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/placed_full.png
