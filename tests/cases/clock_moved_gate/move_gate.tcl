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

# and its clock pin is fed through two delay cells there, so that it leaves the trunk's end; a move
# alone costs only about 140 ps of wire at the slow corner, even from the far corner of the die
set block [ord::get_db_block]
set gate [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {u_cg_filter.*u_cell$}] 0]
set pin [[$block findInst $gate] findITerm CLK]
set net [$pin getNet]
$pin disconnect
foreach index {0 1} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] case_gate_delay_$index]
  set out [odb::dbNet_create $block case_gate_delay_${index}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $cell setLocation [ord::microns_to_dbu 200.0] [ord::microns_to_dbu 1104.0]
  $cell setPlacementStatus PLACED
  set net $out
}
$pin connect $net
write_def $::env(CASE_OUT)
