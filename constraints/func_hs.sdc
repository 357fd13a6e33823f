# clocks
create_clock -name clk_dsp -period 7.692 [get_ports clk_dsp]
create_clock -name clk_fe -period 81.38 [get_ports clk_fe]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
create_clock -name clk_rec -period 10.0 [get_ports clk_rec]

# rec_clk_out is clk_rec forwarded from the east branch, so rec_out is timed at the port against it
create_generated_clock -name rec_clk_out -source [get_ports clk_rec] -divide_by 1 [get_ports rec_clk_out]

set_clock_uncertainty -setup 0.231 [get_clocks clk_dsp]
set_clock_uncertainty -setup 2.44 [get_clocks clk_fe]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_rec rec_clk_out}]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift is off, and scan_en also holds the regional gates open, so it is 0 here; the flow
# sets ::scan_enable_free to leave it open, so that hold repair also sees the shift paths
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_dsp: soft symbols
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 3.4 [get_ports sym_ready]
set_input_delay {*}$outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$outside -max 3.4 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_valid sym_data[*]}]

# clk_fe: samples
set outside [at_mean_arrival clk_fe]
set_input_delay {*}$outside -max 37.0 [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_valid fe_data[*]}]

# clk_reg: register port
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 22.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# clk_rec: recording bus
set outside [at_mean_arrival clk_rec]
set_input_delay {*}$outside -max 5.0 [get_ports {rec_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rec_in[*]}]
set outside [at_mean_arrival rec_clk_out]
set_output_delay {*}$outside -max 5.0 [get_ports {rec_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rec_out[*]}]

# scan ports
# chains 0 to 4 shift on clk_dsp, chain 5 on clk_fe, chain 6 on clk_reg and chain 7 on clk_rec;
# scan_en reaches every chain, so it carries a delay on each clock
foreach {clock bits} {clk_dsp {0 1 2 3 4} clk_fe {5} clk_reg {6} clk_rec {7}} {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.30 * [get_property [get_clocks $clock] period]}]
  set inputs [get_ports [lmap bit $bits { string cat scan_in\[ $bit \] }]]
  set outputs [get_ports [lmap bit $bits { string cat scan_out\[ $bit \] }]]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
  set_input_delay {*}$outside -max $budget -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
}

# asynchronous resets
# each reset asserts asynchronously and is released through its domain's synchronizer, so it has no
# clock; it is held to one period of its own clock, and its removal is not timed
set_max_delay 7.692 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
set_max_delay 81.38 -ignore_clock_latency -from [get_ports rst_fe_n]
set_false_path -hold -from [get_ports rst_fe_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_rec_n]
set_false_path -hold -from [get_ports rst_rec_n]

# clock crossings
# clk_fe and clk_reg are asynchronous to clk_dsp; every path between them ends in a synchronizer or in
# a word that a synchronized pointer or toggle qualifies; each is held to one clk_dsp period, so Gray
# pointer bits and held words settle within one capture cycle, and hold across them is not timed
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_dsp]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fe]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
