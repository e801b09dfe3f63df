# =============================================================================
# picture.tcl: layout picture of a fae DEF
# =============================================================================
read_lef $::env(FAE_TECH_LEF)
foreach lef [concat $::env(FAE_CELL_LEFS) $::env(FAE_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FAE_DEF)

# About 1000 pixels across. Supply nets hide the cells, so they are left out.
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 1000}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FAE_PICTURE)
