# ===========================================================================
# picture.tcl
# Layout picture of a top-level checkpoint
# ===========================================================================

foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

set width 2000
if {[info exists env(PICTURE_WIDTH)]} {
    set width $env(PICTURE_WIDTH)
}

save_image -width $width \
    -display_option {Misc/Instances/names true} \
    -display_option {Blockages/Placement true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $env(PICTURE)
