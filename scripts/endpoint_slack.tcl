source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow parasitics.tcl]

# setup slack of every endpoint below a bound, with its startpoint, for the class table of a layout;
# one mode and one corner a session. The layout is a database, or a DEF with the kit's abstracts, and
# its wires come from a SPEF or, before routing, from the placement estimate
set corner $::env(ENDPOINT_CORNER)
set bound $::env(ENDPOINT_BOUND)
set_thread_count $::env(ENDPOINT_THREADS)

read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
if {[info exists ::env(ENDPOINT_DB)]} {
  read_db $::env(ENDPOINT_DB)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_def $::env(ENDPOINT_DEF)
}
set ::clock_tree_built [expr {$::env(ENDPOINT_CLOCKS) eq "propagated"}]
read_sdc $::env(ENDPOINT_SDC)
if {[info exists ::env(ENDPOINT_SPEF)]} {
  read_spef $::env(ENDPOINT_SPEF)
} else {
  set_flow_rc $corner
  estimate_parasitics -placement
}
# the port delays follow the clock arrivals, so the SDC is read again once the wires are known
read_sdc $::env(ENDPOINT_SDC)
if {[info exists ::env(ENDPOINT_SPEF)]} {
  read_spef $::env(ENDPOINT_SPEF)
}

proc pin_name {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return -
  }
  return [get_full_name $pin]
}

set out [open $::env(ENDPOINT_OUT) w]
puts $out "slack\tstart\tend\tstart_clock\tend_clock\tarrival\trequired\tlaunch_latency\tcapture_latency\tskew"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
foreach path $paths {
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $out [format "%.4f\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" [get_property $path slack] \
    [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [expr {[$path data_arrival_time] * 1e9}] [expr {[$path data_required_time] * 1e9}] \
    [expr {[$path source_clk_latency] * 1e9}] [expr {[$path target_clk_delay] * 1e9}] \
    [expr {[$path clk_skew] * 1e9}]]
}
close $out
puts "endpoints below $bound ns: [llength $paths]"
puts [format "worst setup slack %.4f" [sta::worst_slack -max]]
