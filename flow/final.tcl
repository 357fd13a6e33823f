source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_design $::env(FINAL_FROM)
set_routing_layers -signal $signal_layers -clock Metal5-TopMetal1

# fill and diodes on the supplies, then the checks of the finished layout
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set summary [open $stage_dir/final_summary.txt w]
puts $summary "antenna_nets $antennas"

set fill_count 0
set diode_count 0
foreach inst [[ord::get_db_block] getInsts] {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_fill_* { incr fill_count }
    sg13g2_antennanp { incr diode_count }
  }
}
puts $summary "fill_cells $fill_count"
puts $summary "antenna_diodes $diode_count"
close $summary

# the logical netlist, for equivalence and gate-level simulation, leaves out fill cells and diodes;
# the physical one keeps every cell and the supplies, for layout versus schematic
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} \
  $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/${design}_physical.v
