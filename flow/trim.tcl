source [file dirname [info script]]/setup.tcl
source $flow_dir/trace.tcl

# the routed layout on its extracted wires; scan_en stays free, as in the routing stage
set ::clock_tree_built 1
set ::scan_enable_free 1
load_design route
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock Metal5-TopMetal1
if {[info exists ::env(ROUTE_TOOL_HOOK)] && $::env(ROUTE_TOOL_HOOK) ne ""} {
  source $::env(ROUTE_TOOL_HOOK)
}

start_summary trim

# wires extracted by the sign-off's own extractor from a DEF of the layout as it stands, since the
# router's extraction read some gates of the update region 0.05 ns nearer their range
proc read_wires {} {
  set def $::stage_dir/extract.def
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_PREFIX=$::stage_dir/$::design $::env(EXTRACT_TOOL) \
    -threads $::env(FLOW_THREADS) -no_init -no_splash -exit $::flow_dir/extract.tcl > $::stage_dir/extract.log 2>@1
  set spefs [list slow $::stage_dir/${::design}_slow.spef fast $::stage_dir/${::design}_fast.spef]
  read_corner_spefs $spefs
  read_sdc $::env(FLOW_SDC)
  set_false_path -from [get_ports scan_en]
  read_corner_spefs $spefs
  file delete $def
}

# the clock report's rules: an inferred gate's registers within its region's other registers, 0.05 ns
# allowed, and each memory clock pin within its region's registers. A gate is trimmed from 0.03 ns
# outside and a memory from 5 ps inside the edge, which leaves room for the next round's changes
set gate_allowance 0.03
set macro_margin 0.005
set corners {slow fast}
set regional_names {u_cg_filter u_cg_update u_cg_equalizer}
set delay_masters {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set macro_drivers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "trim: no clock arrival at [get_full_name $pin], $corner corner"
  }
  return $late
}

proc arrivals {iterms corner} {
  return [lmap iterm $iterms { arrival $iterm $corner }]
}

proc range_of {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# margin of values inside a range; negative outside
proc margin {values range} {
  lassign $range low high
  return [expr {min([tcl::mathfunc::min {*}$values] - $low, $high - [tcl::mathfunc::max {*}$values])}]
}

# sinks under each regional gate: registers that no inferred gate drives, inferred gates, memory clock pins
proc region_sinks {} {
  global block regional_names region
  array unset region
  foreach inst [$block getInsts] {
    set name [lsearch -inline -exact $regional_names [lindex [split [$inst getName] .] 0]]
    if {$name eq "" || ![is_clock_gate $inst]} {
      continue
    }
    set region($name,others) {}
    set region($name,gates) {}
    set region($name,macros) {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        if {[is_buffer $load]} {
          lappend nets [output_net $load]
        } elseif {[is_clock_gate $load]} {
          lappend region($name,gates) $load
        } elseif {[is_macro $load]} {
          lappend region($name,macros) $iterm
        } elseif {[is_register $load]} {
          lappend region($name,others) $iterm
        }
      }
    }
  }
}

proc gate_registers {gate} {
  return [lsearch -all -inline -not [lmap iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    expr {[is_register [$iterm getInst]] ? $iterm : ""}
  }] ""]
}

# ranges of each region at each corner: of the registers outside inferred gates, and of all registers
proc region_ranges {} {
  global region regional_names corners range
  foreach name $regional_names {
    foreach corner $corners {
      set others [arrivals $region($name,others) $corner]
      set all $others
      foreach gate $region($name,gates) {
        lappend all {*}[arrivals [gate_registers $gate] $corner]
      }
      set range($name,$corner,others) [range_of $others]
      set range($name,$corner,all) [range_of $all]
    }
  }
}

# the smallest margin over both corners of a gate's registers in its region's range of other registers
proc gate_score {name gate} {
  global corners range
  set score 1.0
  foreach corner $corners {
    set score [expr {min($score, [margin [arrivals [gate_registers $gate] $corner] $range($name,$corner,others)])}]
  }
  return $score
}

proc macro_score {name pins} {
  global corners range
  set score 1.0
  foreach corner $corners {
    set score [expr {min($score, [margin [arrivals $pins $corner] $range($name,$corner,all)])}]
  }
  return $score
}

proc leaf_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]] || [regexp {^clk_dsp_} [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}

proc move_pins {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# a cell between a net and some of its loads, placed at the first load
proc cell_before {pins master name} {
  global block db edited
  set net [[lindex $pins 0] getNet]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  move_pins $pins $out
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation {*}[[[lindex $pins 0] getInst] getLocation]
  $inst setPlacementStatus PLACED
  dict set edited [$net getName] 1
  dict set edited [$out getName] 1
  return $inst
}

proc remove_cell {inst} {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# the choices for pins that arrive out of range, each tried in place and scored, the best kept: a
# delay cell ahead of them, or for late pins the net above their leaf buffer, which takes the buffer's
# place where the pins are its only loads. Memory pins that arrive late may also get a buffer of their
# own on that net
proc trim {pins score_command name} {
  global delay_masters macro_drivers edited round
  set name ${name}_trim_$round
  set kept $edited
  set best [list [{*}$score_command] keep ""]
  set leaf [[lindex $pins 0] getNet]
  set buffer [leaf_driver $leaf]
  set parent [expr {$buffer eq "" ? "" : [[$buffer findITerm A] getNet]}]
  set sole [expr {$buffer ne "" && [llength [net_loads $leaf]] == [llength $pins]}]
  set room [expr {$parent ne "" && ([llength [net_loads $parent]] + [llength $pins] <= 8 || $sole)}]

  set cell [cell_before $pins [lindex $delay_masters 0] $name]
  foreach master $delay_masters {
    $cell swapMaster [[ord::get_db] findMaster $master]
    set score [{*}$score_command]
    if {$score > [lindex $best 0] + 0.005} {
      set best [list $score delay $master]
    }
  }
  if {$room && [is_macro [[lindex $pins 0] getInst]]} {
    [$cell findITerm A] disconnect
    [$cell findITerm A] connect $parent
    foreach master $macro_drivers {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set score [{*}$score_command]
      if {$score > [lindex $best 0] + 0.005} {
        set best [list $score driver $master]
      }
    }
  }
  move_pins $pins $leaf
  remove_cell $cell
  if {$room} {
    move_pins $pins $parent
    set score [{*}$score_command]
    if {$score > [lindex $best 0] + 0.005} {
      set best [list $score lift ""]
    }
    move_pins $pins $leaf
  }
  set edited $kept

  lassign $best score choice master
  switch $choice {
    delay {
      cell_before $pins $master $name
    }
    driver {
      set cell [cell_before $pins $master $name]
      [$cell findITerm A] disconnect
      [$cell findITerm A] connect $parent
      dict set edited [$parent getName] 1
    }
    lift {
      move_pins $pins $parent
      dict set edited [$leaf getName] 1
      dict set edited [$parent getName] 1
      if {$sole} {
        dict unset edited [$leaf getName]
        remove_cell $buffer
      }
    }
  }
  return [list $choice $master $score]
}

# pins out of range at this round's extraction, written to the log and counted
proc out_of_range {} {
  global regional_names region gate_allowance macro_margin
  set gates {}
  set macros {}
  foreach name $regional_names {
    foreach gate $region($name,gates) {
      set score [gate_score $name $gate]
      if {$score < -$gate_allowance} {
        lappend gates [list $name $gate]
        puts [format "trim: %s registers %.3f ns outside %s" [$gate getName] [expr {-$score}] $name]
      }
    }
    set by_net {}
    foreach iterm $region($name,macros) {
      dict lappend by_net [list [[$iterm getInst] getName] [[$iterm getNet] getName]] $iterm
    }
    dict for {key pins} $by_net {
      set score [macro_score $name $pins]
      if {$score < $macro_margin} {
        lappend macros [list $name $pins]
        puts [format "trim: %s clock pins %.3f ns inside %s" [lindex $key 0] $score $name]
      }
    }
  }
  return [list $gates $macros]
}

# the nets that the listed markers of the sign-off's routing check lie on are routed again; each
# must still have a wire on the marker's layer within a micron of it, or the list is out of date
proc listed_nets {} {
  global block
  set nets {}
  if {![info exists ::env(TRIM_REROUTE)] || $::env(TRIM_REROUTE) eq ""} {
    return $nets
  }
  set source [open $::env(TRIM_REROUTE)]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 4} {
      error "trim: $::env(TRIM_REROUTE): a line needs net, layer, x and y: $line"
    }
    lassign $line name layer x y
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "trim: listed net $name has no wire"
    }
    set found 0
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set point [ord::microns_to_dbu 1.0]
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_POINT && [[$decoder getLayer] getName] eq $layer} {
        lassign [$decoder getPoint] px py
        if {abs($px - [ord::microns_to_dbu $x]) <= $point && abs($py - [ord::microns_to_dbu $y]) <= $point} {
          set found 1
        }
      }
    }
    if {!$found} {
      error "trim: listed net $name has no $layer wire at $x $y"
    }
    lappend nets $net
  }
  close $source
  return $nets
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set hold_margin 0.05
set drc_file $stage_dir/drc.rpt
set reroute [listed_nets]
record listed_nets [llength $reroute]

step extraction
read_wires
set round 0
set rounds 4
while 1 {
  region_sinks
  region_ranges
  lassign [out_of_range] late_gates late_macros
  record round_${round}_gates_outside [llength $late_gates]
  record round_${round}_macros_at_edge [llength $late_macros]
  if {$round == $rounds || ([llength $late_gates] == 0 && [llength $late_macros] == 0 && [llength $reroute] == 0)} {
    break
  }
  incr round
  step "round $round"

  # the changes, on top of the placement held as it stands
  set before [cell_places]
  set edited {}
  remove_fillers
  global_route -start_incremental
  set changes {}
  foreach item $late_gates {
    lassign $item name gate
    set pins [list [$gate findITerm CLK]]
    lappend changes [list [$gate getName] {*}[trim $pins [list gate_score $name $gate] [$gate getName]]]
  }
  if {[llength $late_macros] > 0} {
    region_ranges
  }
  foreach item $late_macros {
    lassign $item name pins
    set inst [[lindex $pins 0] getInst]
    lappend changes [list [$inst getName] {*}[trim $pins [list macro_score $name $pins] [$inst getName]]]
  }
  foreach change $changes {
    puts "trim: round $round: $change"
  }
  record round_${round}_changes [llength [lsearch -all -not -index 1 $changes keep]]
  repair_timing -hold -hold_margin $hold_margin

  set after [cell_places]
  set held {}
  dict for {name place} $after {
    set inst [$block findInst $name]
    if {[dict exists $before $name] && [dict get $before $name] eq $place && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose cells changed or moved, whose pins changed, or that a listed marker lies on
  set after [cell_places]
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set edited [$net getName] 1
        }
      }
    }
  }
  foreach net $reroute {
    dict set edited [$net getName] 1
  }
  set reroute {}
  record round_${round}_nets [dict size $edited]
  foreach name [dict keys $edited] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_file -verbose 1
  set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
  if {$antennas > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $drc_file -verbose 1
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
  }
  record round_${round}_router_violations [router_violations $drc_file]
  record round_${round}_antenna_nets $antennas
  read_wires
}

check_placement -verbose
record router_violations [router_violations $drc_file]
record setup_wns_slow_ns [format %.3f [sta::worst_slack -max -scene slow]]
record hold_wns_fast_ns [format %.3f [sta::worst_slack -min -scene fast]]
record hold_wns_slow_ns [format %.3f [sta::worst_slack -min -scene slow]]
record slew_violations [sta::max_slew_violation_count]
record capacitance_violations [sta::max_capacitance_violation_count]
record fanout_violations [sta::max_fanout_violation_count]

save_stage
step done
