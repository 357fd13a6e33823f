source [file dirname [info script]]/settings.tcl

# a layout read and written again unchanged, for the trial of the [frozen] table
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(REWRITE_DEF_IN)
write_def $::env(REWRITE_DEF_OUT)
