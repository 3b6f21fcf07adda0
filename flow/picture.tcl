# Layout picture

source flow/common.tcl
read_physical_views
read_def $::env(PICTURE_DEF)

# Draw the cells, macros and pins without the supply straps, which would
# cover the view
save_image -resolution 0.1 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $::env(PICTURE_PNG)

# Draw the estimated routing demand over the same view
save_image -resolution 0.1 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    [file rootname $::env(PICTURE_PNG)]_congestion.png
