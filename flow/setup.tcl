set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/parasitics.tcl

set results $::env(FLOW_RESULTS)
set stage_dir $results/$::env(FLOW_STAGE)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)

# libraries for both corners
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
}

set stage_start [clock milliseconds]
proc step {name} {
  puts [format "step %s at %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

proc load_design {stage} {
  if {$stage eq "netlist"} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters {
      read_lef $::sram_dir/lef/$master.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::design
  } else {
    read_db $::results/$stage/$::design.odb
    set_routing_layers -signal $::signal_layers
  }
  read_sdc $::env(FLOW_SDC)

  set_flow_rc
  set_dont_use $::dont_use_cells
}

proc save_stage {} {
  write_db $::stage_dir/$::design.odb
  write_def $::stage_dir/$::design.def
  write_verilog $::stage_dir/$::design.v
}

# a stage's figures, a line each, in its folder's NAME_summary.txt
proc start_summary {name} {
  set ::summary_file $::stage_dir/${name}_summary.txt
  file delete -force $::summary_file
}

proc record {name value} {
  set summary [open $::summary_file a]
  puts $summary "$name $value"
  close $summary
}

# violations left in a detailed route report
proc router_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}

# master and place of every cell but fill, to find what a repair changed
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $places
}
