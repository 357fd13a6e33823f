source [file dirname [info script]]/setup.tcl

# the tree is built; scan_en stays free, so that hold repair also pads the shift paths
set ::clock_tree_built 1
set ::scan_enable_free 1
load_design cts
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]

# the trunks keep the layers that the tree stage gave them
set_routing_layers -signal $signal_layers -clock Metal5-TopMetal1
if {[info exists ::env(ROUTE_TOOL_HOOK)] && $::env(ROUTE_TOOL_HOOK) ne ""} {
  source $::env(ROUTE_TOOL_HOOK)
}

start_summary route

proc record_timing {label} {
  record ${label}_setup_wns_slow_ns [format %.3f [sta::worst_slack -max -scene slow]]
  record ${label}_setup_tns_slow_ns [format %.3f [sta::total_negative_slack -max -scene slow]]
  record ${label}_hold_wns_fast_ns [format %.3f [sta::worst_slack -min -scene fast]]
  record ${label}_hold_tns_fast_ns [format %.3f [sta::total_negative_slack -min -scene fast]]
  record ${label}_hold_wns_slow_ns [format %.3f [sta::worst_slack -min -scene slow]]
}

proc report_paths {label} {
  report_checks -path_delay max -group_path_count 5 -scene slow -fields {slew cap fanout} -digits 3 \
    > $::stage_dir/${label}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -scene fast -fields {slew cap fanout} -digits 3 \
    > $::stage_dir/${label}_hold.rpt
}

proc seconds_since {start} {
  return [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# overflow in tracks and congested gcell edges, from the router's report and the route's markers. The
# router writes the report only where an edge is congested. The overflow is the report's congestion
# figure, because usage less capacity sums the layers and hides an edge where one layer is over and
# another under. An entry without figures, or a marker that the report leaves out, still counts as
# a congested edge
proc route_overflow {file} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  set overflow 0
  set figures 0
  set entries 0
  if {[file exists $file]} {
    set report [open $file]
    set text [read $report]
    close $report
    set entries [regexp -all -line {^violation type:} $text]
    foreach {match congestion} [regexp -all -inline {capacity:\d+ usage:\d+ congestion:(\d+)} $text] {
      incr overflow $congestion
      incr figures
    }
  }
  return [list $overflow [expr {max($markers, $entries, $figures)}]]
}

# a route that finds no congestion writes the markers of the last one into its report, so they go first
proc clear_congestion {file} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $file
}

# a diode beside the first gate of each input, against long chip-level wires on the block's inputs
source $flow_dir/port_diodes.tcl
record port_diodes [place_port_diodes]

# global route
step "global route"
set start [clock milliseconds]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $stage_dir/congestion.rpt
clear_congestion $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file -verbose
estimate_parasitics -global_routing
record_timing global_route

# antennas on the global routes; diodes need room, so fill comes later
step "antenna repair"
set diode_cell sg13g2_antennanp
set antenna_margin 30
repair_antennas $diode_cell -ratio_margin $antenna_margin
record global_antenna_nets [check_antennas -report_file $stage_dir/antenna_global.rpt]

# design rules with a margin, since extracted wires come out heavier than the global-route estimate;
# timing only where the estimate falls short of a margin that covers the same gap, about 0.5 ns
# of setup on the long wires between the strips
estimate_parasitics -global_routing
set setup_margin 0.3
set hold_margin 0.05
set setup_slack [sta::worst_slack -max -scene slow]
set hold_slack [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
set repaired [expr {$setup_slack < $setup_margin || $hold_slack < 0.0}]
step "repair"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
if {$repaired} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
clear_congestion $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing
record_timing repaired
record timing_repair $repaired
lassign [route_overflow $congestion_file] overflow edges
record route_overflow_tracks $overflow
record congested_gcell_edges $edges

record global_route_seconds [seconds_since $start]
report_paths global
write_guides $stage_dir/$design.guide
set adjustment_file [open $stage_dir/${design}_guide_adjustment.txt w]
puts $adjustment_file $route_adjustment
close $adjustment_file
write_def $stage_dir/${design}_global.def

# the route is judged on the adjusted tracks that it was made on, and detailed routing starts only
# from one without overflow
if {$overflow > 0 || $edges > 0} {
  error "route: the global route leaves $overflow tracks of overflow on $edges gcell edges, see $congestion_file"
}

# fill cells go in before detailed routing, which then routes around them; decap cells would break Metal1 spacing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
step fill
filler_placement $fill_cells
global_connect
check_placement -verbose

step "detailed route"
set start [clock milliseconds]
set drc_file $stage_dir/drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# a second round for antennas that the route left: diodes where fill stood, then the route again
if {$antennas > 0} {
  step "antenna round"
  record first_route_antenna_nets $antennas
  remove_fillers
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_file -verbose 1
  set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
}
record router_violations [router_violations $drc_file]
record antenna_nets $antennas
record detailed_route_seconds [seconds_since $start]

# the constraints place port delays at the mean clock arrival, so they are read again on the
# extracted wires, and the wires once more after the constraints' loads
proc extract {} {
  set spefs [extract_corners $::stage_dir/$::design]
  read_corner_spefs $spefs
  read_sdc $::env(FLOW_SDC)
  set_false_path -from [get_ports scan_en]
  read_corner_spefs $spefs
}

# design rules and hold on the extracted wires; the global-route estimate misses the coupling of the
# long parallel recording-bus wires, whose drivers then fall short of their load limit. Changed and
# moved cells lose the wires of their nets, which are routed again
step extraction
extract
set before [cell_places]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set after [cell_places]
set touched {}
dict for {name place} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
record design_rule_round_nets [dict size $touched]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
if {[dict size $touched] > 0} {
  step "design rule round"
  detailed_route -output_drc $drc_file -verbose 1
  record router_violations [router_violations $drc_file]
  record antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
  extract
}

# timing on wires extracted as sign-off extracts them
record_timing routed
record slew_violations [sta::max_slew_violation_count]
record capacitance_violations [sta::max_capacitance_violation_count]
record fanout_violations [sta::max_fanout_violation_count]
report_paths routed

save_stage
step done
