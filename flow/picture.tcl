# ============================================================
# picture.tcl  Layout picture of a placed level
# ============================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)

source flow/libraries.tcl
source flow/$design.cfg.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results/placed.def

save_image -resolution $picture_resolution $results/placed.png
