# ---------------------------------------------------------------
# picture.tcl : small PNG of the layout
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]
read_def $::env(DEF)

# Cells are below a pixel at this width, so they are shown as a placement
# density map on 40 um tiles, and the supply grid and tracks are left out.
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40

save_image -width 720 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE)
