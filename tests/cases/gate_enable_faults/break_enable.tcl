source [file dirname [info script]]/../../../flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(CASE_DEF)

proc gate_cell {region} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "(^|\[./\])${region}(\[./\]|$)" [$inst getName]] && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] clock gate cells for $region"
  }
  return [lindex $found 0]
}

# fourteen delay cells of about 0.55 ns each at the slow corner in the filter gate's enable, beside the gate
set block [ord::get_db_block]
set gate [gate_cell u_cg_filter]
set enable [$gate findITerm GATE]
set net [$enable getNet]
$enable disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$gate getLocation] x y
for {set index 0} {$index < 14} {incr index} {
  set cell [odb::dbInst_create $block $master enable_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block enable_delay_${index}_net]
  [$cell findITerm X] connect $net
}
$enable connect $net

# the equalizer gate's enable is left unconnected, so it has no path to time
[[gate_cell u_cg_equalizer] findITerm GATE] disconnect

write_def $::env(CASE_OUT)
