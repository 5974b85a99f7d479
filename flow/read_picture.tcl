# Layout of a picture: the kit's views and the DEF that LAYOUT_DEF names

source flow/settings.tcl
read_lef $tech_lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(LAYOUT_DEF)
