source [file dirname [info script]]/setup.tcl

# the spliced layout: the final DEF as it stands, read back for its checks, database and netlists
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(ECO2_FINAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock Metal5-TopMetal1
start_summary eco2_final

check_placement -verbose
record antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]

# every net with a driver and a load is routed
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
record unrouted_nets [llength $unrouted]
if {[llength $unrouted] > 0} {
  error "eco2: unrouted nets [lrange $unrouted 0 9]"
}

write_db $stage_dir/$design.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} \
  $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/${design}_physical.v
