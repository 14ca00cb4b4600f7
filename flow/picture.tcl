read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and signal wires over the whole die, without the fill and the grid
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $::env(PICTURE_WIDTH) \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file normalize $::env(PICTURE_PNG)]
