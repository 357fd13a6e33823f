source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

# the kit's rules hold one nominal model; the slow corner takes wires 11% heavier and the fast
# corner 11% lighter, as the sign-off corners do
set rc_scale(slow) 1.11
set rc_scale(fast) 0.89
set scale $rc_scale($::env(EXTRACT_CORNER))
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $::env(EXTRACT_SPEF)
