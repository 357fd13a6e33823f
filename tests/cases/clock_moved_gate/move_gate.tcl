source [file dirname [info script]]/../../../flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(CASE_DEF)

# the filter gate leaves the cluster for the north-west corner of the filter band
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|[./])u_cg_filter([./]|$)} [$inst getName]] && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu 200.0] [ord::microns_to_dbu 1100.0]
    incr moved
  }
}
if {$moved != 1} {
  error "moved $moved gates"
}
write_def $::env(CASE_OUT)
