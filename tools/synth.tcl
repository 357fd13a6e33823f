lassign $argv out_dir lanes sdc file_list
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

set_thread_count 8

# slow corner, cells first since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# wires from the process, not the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# cells left to the flow
# clock gates come only from the wrapper, scan registers from the scan step, delay cells from hold
# repair; latches, tri-state drivers and physical cells have no place in this design
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# registers stay one to one with the RTL, in the stored polarity, for equivalence and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_dsp_n rst_fe_n rst_reg_n rst_rec_n}

# module names stay on the flat netlist's cells, for placement scripts
set_keep_hierarchy -all -across

set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
read_rtl -top garonne_sic -parameter MAC_LANES=$lanes {*}$files
read_sdc -read_dir /opt/signoff $sdc

# the regional gates and the forwarded clock buffer stay as instantiated
set_dont_touch [get_cells {u_cg_filter u_cg_update u_cg_equalizer u_rec_clk_out}]

# clock gates inferred on shared enables, where a derivative asks for them: SYNTH_CLOCK_GATES holds the
# cell, the fewest bits that share an enable, the most behind one gate and a file of registers or
# instances that get none, one a line, with a reason after the name
if {[info exists ::env(SYNTH_CLOCK_GATES)] && $::env(SYNTH_CLOCK_GATES) ne ""} {
  lassign $::env(SYNTH_CLOCK_GATES) gate_cell least_bits most_bits except_file
  unset_dont_use $gate_cell
  set except {}
  set list [open $except_file]
  foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend except [lindex [string trim $line] 0]
    }
  }
  close $list
  set_clock_gating -cells $gate_cell -min_bits $least_bits -max_bits $most_bits -except $except
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/garonne_sic.v

# instances and their modules, for the release 1.1 reference
write_netlist $out_dir/hierarchy.v
