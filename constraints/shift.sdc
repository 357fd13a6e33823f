# clocks
# the tester shifts every chain at 25 MHz
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name clk_fe -period 40.0 [get_ports clk_fe]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
create_clock -name clk_rec -period 40.0 [get_ports clk_rec]
create_generated_clock -name rec_clk_out -source [get_ports clk_rec] -divide_by 1 [get_ports rec_clk_out]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: every scan register takes scan_in, and the regional gates are held open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ports
# chains 0 to 4 shift on clk_dsp, chain 5 on clk_fe, chain 6 on clk_reg and chain 7 on clk_rec;
# every other port keeps the clock of its functional interface
foreach {clock inputs outputs} {
  clk_dsp {sym_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
          {sym_valid sym_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
  clk_fe  {fe_valid fe_data[*] scan_in[5]} {scan_out[5]}
  clk_reg {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[6]} {reg_ack reg_rdata[*] scan_out[6]}
  clk_rec {rec_in[*] scan_in[7]} {scan_out[7]}
} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 12.0 [get_ports $inputs]
  set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  set_output_delay {*}$outside -max 12.0 [get_ports $outputs]
  set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
}
set outside [at_mean_arrival rec_clk_out]
set_output_delay {*}$outside -max 12.0 [get_ports {rec_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rec_out[*]}]
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 12.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# asynchronous resets
# each reset asserts asynchronously and is released through its domain's synchronizer, so it has no
# clock; it is held to one shift period, and its removal is not timed
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_fe_n rst_reg_n rst_rec_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_fe_n rst_reg_n rst_rec_n}]

# clock crossings
# the shift clocks come from separate tester channels and no chain crosses a clock, so the functional
# crossings stay asynchronous here too; each is held to one shift period, and hold across them is not timed
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_dsp]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fe]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
