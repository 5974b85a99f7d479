# Layout picture of cep_top

# Read the views and the layout
source flow/read_picture.tcl

# Draw cells, banks and pins without the supply grid and the fill
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(LAYOUT_IMAGE)
puts "image: $::env(LAYOUT_IMAGE)"
