# =============================================================================
# picture.tcl: layout picture of a fae DEF
# =============================================================================
read_lef $::env(FAE_TECH_LEF)
foreach lef [concat $::env(FAE_CELL_LEFS) $::env(FAE_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FAE_DEF)

# Supply nets hide the cells, so they are left out of the picture
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FAE_PICTURE)
