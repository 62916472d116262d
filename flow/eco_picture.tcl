# ============================================================
# eco_picture.tcl  Picture of the cells that the ECO adds
# ============================================================

source flow/stage.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results/final.def

# Only the engines and the cells that the start database lacks are drawn,
# fill aside, since the layout tool draws no highlight without a window
set start [dict create]
foreach line [split [exec grep -o {^ *- [^ ]* } $::env(START_DIR)/final.def] \n] {
    if {[regexp {^ *- (\S+)} $line -> name]} {
        dict set start $name 1
    }
}
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![dict exists $start [$inst getName]] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}
puts "eco_picture: $kept new cells drawn"

save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list "Misc/Detailed view" true] \
    -display_option [list "Misc/Instances/Names" $picture_names] \
    $results/final_new_cells.png
