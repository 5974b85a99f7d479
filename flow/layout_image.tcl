# Layout picture of cep_top

source flow/settings.tcl

# Read the views and the layout
read_lef $tech_lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(LAYOUT_DEF)

# Draw cells, banks and pins without the supply grid and the fill
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(LAYOUT_IMAGE)
puts "image: $::env(LAYOUT_IMAGE)"
