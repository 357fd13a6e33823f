source [file dirname [info script]]/../../../flow/settings.tcl
source [file dirname [info script]]/../../../flow/parasitics.tcl
source [file dirname [info script]]/../../../flow/trace.tcl
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $cell_lib(slow)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner(slow).lib
}
read_def $::env(CASE_DEF)
set ::clock_tree_built 1
read_sdc $::env(CASE_SDC)
set_flow_rc slow
estimate_parasitics -placement

set block [ord::get_db_block]
set reach 300.0

proc gate_cell {region} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "(^|\[./\])${region}(\[./\]|$)" [$inst getName]] && [is_clock_gate $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] clock gate cells for $region"
  }
  return [lindex $found 0]
}

# nets of a regional tree below its gate, with the late arrival at their first load and the distance of
# their driver from a pin
proc tree_nets {region pin} {
  set found {}
  set nets [list [[[gate_cell $region] findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads [net_loads $net]
    set arrival [get_property [get_pins [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]] \
      arrival_max_rise]
    set leaf 0
    foreach iterm $loads {
      if {[is_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } elseif {[is_register [$iterm getInst]]} {
        set leaf 1
      }
    }
    lappend found [list $net $arrival $leaf [llength $loads] [distance [net_driver $net] $pin]]
  }
  return $found
}

proc distance {from to} {
  lassign [$from getAvgXY] found x y
  lassign [$to getAvgXY] found to_x to_y
  return [ord::dbu_to_microns [expr {abs($x - $to_x) + abs($y - $to_y)}]]
}

proc read_slack {macro} {
  set paths [find_timing_paths -from [get_pins $macro/A_CLK] -path_delay max -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

proc move {pin net} {
  $pin disconnect
  $pin connect $net
  estimate_parasitics -placement
}

# u_ref's read port goes 0.25 ns or more up the filter tree, a lead that the plan does not give it
set macro u_ref.u_macro
set pin [[$block findInst $macro] findITerm A_CLK]
set before [get_property [get_pins $macro/A_CLK] arrival_max_rise]
set best ""
foreach item [tree_nets u_cg_filter $pin] {
  lassign $item net arrival leaf loads span
  if {$arrival <= $before - 0.25 && $span <= $reach && $loads < 8 && ($best eq "" || $arrival > $best_arrival)} {
    set best $net
    set best_arrival $arrival
  }
}
if {$best eq ""} {
  error "no net of the filter tree 0.25 ns ahead of $macro/A_CLK within $reach um"
}
move $pin $best
puts [format "%s/A_CLK: from %.3f ns onto %s, %.3f ns, read slack %.3f ns" $macro $before [$best getName] \
  [get_property [get_pins $macro/A_CLK] arrival_max_rise] [read_slack $macro]]

# u_res3's read port, which has the largest lead, goes back to the leaf net of the update tree within
# reach that leaves its read slack lowest. The placement estimate has put the same memory clock pin
# about 20 ps apart in two sessions, so the case asks for at least 40 ps below zero
set macro u_res3.u_macro
set pin [[$block findInst $macro] findITerm A_CLK]
set before [get_property [get_pins $macro/A_CLK] arrival_max_rise]
set slack_before [read_slack $macro]
set leaves {}
foreach item [tree_nets u_cg_update $pin] {
  lassign $item net arrival leaf loads span
  if {$leaf && $span <= $reach && $loads < 8} {
    lappend leaves [list [$net getName] $arrival]
  }
}
set best ""
foreach item [lrange [lsort -real -decreasing -index 1 $leaves] 0 11] {
  set net [$block findNet [lindex $item 0]]
  move $pin $net
  set slack [read_slack $macro]
  if {$best eq "" || $slack < $best_slack} {
    set best $net
    set best_slack $slack
  }
}
if {$best eq ""} {
  error "no leaf net of the update tree within $reach um of $macro/A_CLK"
}
move $pin $best
set slack [read_slack $macro]
puts [format "%s/A_CLK: from %.3f ns onto %s, %.3f ns, read slack %.3f ns, %.3f ns before" $macro $before \
  [$best getName] [get_property [get_pins $macro/A_CLK] arrival_max_rise] $slack $slack_before]
if {$slack > -0.04} {
  error "$macro keeps a read slack of $slack ns on [$best getName]"
}

write_def $::env(CASE_OUT)
