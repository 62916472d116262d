# ============================================================
# picture.tcl  Layout picture of a placed or final level
# ============================================================

source flow/stage.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_def $results/$stage.def

# Cells and macros without the power grid, which would hide them. The
# detailed view draws cells that are narrower than a pixel.
save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Misc/Detailed view" true] \
    -display_option [list "Misc/Instances/Names" $picture_names] \
    $results/$stage.png
