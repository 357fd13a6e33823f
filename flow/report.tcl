source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/parasitics.tcl

# worst setup and hold of the routed layout in one mode at one corner, one corner a session as
# sign-off times it, on wires extracted as sign-off extracts them
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set sdc [expr {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne "" ? $::env(REPORT_SDC) : "constraints/$mode.sdc"}]
set_thread_count $::env(FLOW_THREADS)
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $sdc
set spef [dict get [extract_corners [file rootname $::env(REPORT_OUT)]] $corner]
read_spef $spef
read_sdc $sdc
read_spef $spef
file delete {*}[glob -nocomplain [file rootname $::env(REPORT_OUT)]_*.spef]

set out [open $::env(REPORT_OUT) w]
puts $out [format "setup_slack_%s_%s_ns %.4f" $mode $corner [sta::worst_slack -max]]
puts $out [format "hold_slack_%s_%s_ns %.4f" $mode $corner [sta::worst_slack -min]]
close $out
report_checks -path_delay max -group_path_count 3 -digits 3 > [file rootname $::env(REPORT_OUT)]_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > [file rootname $::env(REPORT_OUT)]_hold.rpt

# worst setup and hold through each net of a list, for the nets that a metal change routed again
if {[info exists ::env(REPORT_NETS)]} {
  set listing [open $::env(REPORT_NETS)]
  set names [split [string trim [read $listing]] \n]
  close $listing
  set out [open [file rootname $::env(REPORT_OUT)]_nets.txt w]
  foreach name $names {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $out "$name [join $slacks { }]"
  }
  close $out
}
