# ===========================================================================
# picture.tcl
# Picture of the partition from its DEF
# ===========================================================================

foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

save_image -width 1400 \
    -display_option {Misc/Instances/names true} \
    -display_option {Blockages/Placement true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $env(PICTURE)
