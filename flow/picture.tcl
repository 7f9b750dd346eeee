read_lef $::env(PNR_TECH_LEF)
foreach lef [concat $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# No layer is drawn, so the grid does not hide the cells.
save_image -resolution 0.1 -display_option {Layers/* false} $::env(PICTURE_PNG)
