source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/parasitics.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

# one extraction for both corners, made as sign-off makes it, so that the hand-off SPEF and the
# signed-off timing read the same wires
foreach {corner file} [extract_corners $::env(EXTRACT_PREFIX)] {
  puts "extract: $corner $file"
}
