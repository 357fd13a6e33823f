source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# cells are too small to draw at this scale, so their density is shown in 20 um bins
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
