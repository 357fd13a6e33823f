source [file dirname [info script]]/setup.tcl
source $flow_dir/trace.tcl

# the routed layout of the earlier release; scan_en stays free as in the routing stage, so that
# hold repair also pads the shift paths
set ::clock_tree_built 1
read_db $::env(ECO_START_DB)
set_routing_layers -signal $signal_layers -clock Metal5-TopMetal1
read_sdc $::env(FLOW_SDC)
set_false_path -from [get_ports scan_en]
set_flow_rc
set_dont_use $dont_use_cells
if {[info exists ::env(ROUTE_TOOL_HOOK)] && $::env(ROUTE_TOOL_HOOK) ne ""} {
  source $::env(ROUTE_TOOL_HOOK)
}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

start_summary eco

proc record_timing {label} {
  foreach corner {slow fast} {
    record ${label}_setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -scene $corner]]
    record ${label}_setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -scene $corner]]
    record ${label}_hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -scene $corner]]
    record ${label}_hold_tns_${corner}_ns [format %.3f [sta::total_negative_slack -min -scene $corner]]
  }
}

proc report_paths {label} {
  report_checks -path_delay max -group_path_count 5 -scene slow -fields {slew cap fanout} -digits 3 \
    > $::stage_dir/${label}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -scene fast -fields {slew cap fanout} -digits 3 \
    > $::stage_dir/${label}_hold.rpt
}

proc save_step {name} {
  write_db $::stage_dir/$name.odb
}

set start_places [cell_places]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_place {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# instances that the stage adds; every other one keeps its place
set added {}
proc add_inst {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make instance $name"
  }
  dict set ::added $name $inst
  return $inst
}

# nets whose pins change lose their wires before the incremental route
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc join_net {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# fill goes, since new cells need its sites, and comes back after placement
step "remove fill"
remove_fillers
global_route -start_incremental

# patch
# the cone comparison (scripts/eco_cones.py) lists the new registers, the cells copied from the new
# netlist, the database nets that carry a needed signal already, and the endpoints whose cone changed
step patch
array set scan_master $scan_map
set signals {}
set choices {}
set new_registers {}
set lost {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register {
      lassign $fields kind name master clock gate reason
      if {$reason eq "scan"} {
        set master $scan_master($master)
      }
      lappend new_registers [list [add_inst $master $name] $clock $gate $reason]
    }
    cell {
      add_inst [lindex $fields 2] [lindex $fields 1]
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    signal {
      foreach name [lrange $fields 2 end] {
        if {[$block findNet $name] eq "NULL"} {
          error "eco: patch names net $name, which the database lacks"
        }
      }
      dict set signals [lindex $fields 1] [lrange $fields 2 end]
    }
    pin -
    endpoint {
      lassign $fields kind name pin target
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: patch names instance $name, which the database lacks"
      }
      set iterm [$inst findITerm $pin]
      if {$kind eq "endpoint" && [$iterm getNet] ne "NULL"} {
        lappend lost [[$iterm getNet] getName]
      }
      if {[dict exists $signals $target]} {
        join_net $iterm [$block findNet [lindex [dict get $signals $target] 0]]
        lappend choices $iterm $target
      } else {
        join_net $iterm [$block findNet $target]
      }
    }
    default {
      error "eco: patch line not understood: $line"
    }
  }
}
close $patch
record registers_added [llength $new_registers]
record patch_cells [expr {[dict size $added] - [llength $new_registers]}]

# cells whose outputs nothing reads any more go, and with them the diodes and buffers on their nets
set removed {}
proc removable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_register $inst] && ![is_clock_gate $inst] && ![$inst isDoNotTouch]}]
}

proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne "" && ![removable [$driver getInst]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend ::removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne ""} {
    set cell [$driver getInst]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend ::removed [$cell getName]
    odb::dbInst_destroy $cell
  }
  dict unset ::touched $name
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    touch [$::block findNet $input]
    sweep $input
  }
}
step sweep
foreach net [lsort -unique $lost] {
  sweep $net
}
record cells_removed_by_sweep [llength $removed]

# placement of the patch
# each new cell goes to the mean place of the cells on its nets, those of the earlier layout held
# where they stand; nets of many pins (resets, enables) are left out, since they pull to no place
set pull_limit 16
proc place_new {names} {
  set moving {}
  foreach name $names {
    dict set moving $name {}
  }
  set links {}
  foreach name $names {
    set inst [dict get $::added $name]
    set fixed {}
    set free {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $::pull_limit} {
        continue
      }
      foreach other $pins {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $moving $other_name]} {
          lappend free $other_name
        } elseif {[$other_inst isPlaced]} {
          lappend fixed [centre $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    dict set links $name [list $fixed $free]
  }
  set core [$::block getCoreArea]
  set place {}
  foreach name $names {
    dict set place $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  for {set round 0} {$round < 40} {incr round} {
    foreach name $names {
      lassign [dict get $links $name] fixed free
      set points $fixed
      foreach other $free {
        lappend points [dict get $place $other]
      }
      if {[llength $points] == 0} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set place $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
  }
  foreach name $names {
    lassign [dict get $place $name] x y
    set inst [dict get $::added $name]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# legalization moves only the cells that the stage adds: the others are locked while it runs
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

step "place patch"
place_new [dict keys $added]

# spares for later metal-only fixes: a group at three places along each logic band, among its
# logic (at a sixth, a half and five sixths of its cells from west to east), each logic spare on a
# tie cell of its own; the spare registers are scan registers, clocked and stitched like their
# neighbours, so that the chains and the tree stay whole
set spare_group {
  inv sg13g2_inv_2 2
  nand sg13g2_nand2_2 2
  nor sg13g2_nor2_2 2
  mux sg13g2_mux2_1 2
  buf sg13g2_buf_2 2
  register sg13g2_sdfrbpq_1 2
}
set spare_shares {0.1667 0.5 0.8333}
proc macro_box {name} {
  set path [dict get $::macro_paths $name]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [under_path $inst $path]} {
      return [$inst getBBox]
    }
  }
  error "eco: no macro $name"
}
proc lowest {names} {
  return [tcl::mathfunc::min {*}[lmap name $names {[macro_box $name] yMin}]]
}
proc highest {names} {
  return [tcl::mathfunc::max {*}[lmap name $names {[macro_box $name] yMax}]]
}
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set bands [list \
  filter [highest {u_res0 u_res1 u_res2}] [lowest {u_tap0 u_tap1 u_ref}] \
  update [highest {u_res3 u_res4 u_res5}] [lowest {u_res0 u_res1 u_res2}] \
  equalizer [$core yMin] [lowest {u_res3 u_res4 u_res5}] \
]

step spares
set spare_registers {}
set spare_logic {}
proc tie {name master pins x y} {
  set inst [add_inst $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}
foreach {band bottom top} $bands {
  set y [expr {($bottom + $top) / 2}]
  set xs {}
  foreach inst [$block getInsts] {
    lassign [centre $inst] cx cy
    if {$cy > $bottom && $cy < $top && ![[$inst getMaster] isBlock] && ![dict exists $added [$inst getName]]} {
      lappend xs $cx
    }
  }
  set xs [lsort -integer $xs]
  set column 0
  foreach share $spare_shares {
    set x [lindex $xs [expr {int($share * ([llength $xs] - 1))}]]
    foreach {kind master count} $spare_group {
      for {set index 0} {$index < $count} {incr index} {
        set name spare_${band}_${column}_${kind}_$index
        set inst [add_inst $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$kind eq "register"} {
          tie ${name}_tie_d sg13g2_tielo [list [$inst findITerm D]] $x $y
          tie ${name}_tie_reset sg13g2_tiehi [list [$inst findITerm RESET_B]] $x $y
          lappend spare_registers $inst
        } else {
          set inputs {}
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend inputs $iterm
            }
          }
          tie ${name}_tie sg13g2_tielo $inputs $x $y
          $inst setDoNotTouch 1
          lappend spare_logic $inst
        }
      }
    }
    incr column
  }
}
record spare_logic_cells [llength $spare_logic]
record spare_registers [llength $spare_registers]

step legalize
legalize
save_step 1_placed

# nets that carry one signal: each new pin takes the nearest with room under the fanout limit, or
# the nearest of all, which design repair then buffers; a port's own net feeds only its buffer
set max_fanout 8
proc nearest_net {nets inst} {
  set inside {}
  foreach net $nets {
    if {[llength [$net getBTerms]] == 0} {
      lappend inside $net
    }
  }
  if {[llength $inside] > 0} {
    set nets $inside
  }
  set best [nearest_net_within $nets $inst $::max_fanout]
  if {$best eq ""} {
    set best [nearest_net_within $nets $inst 1000000]
  }
  return $best
}

proc nearest_net_within {nets inst fanout} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[llength [net_loads $net]] >= $fanout} {
      continue
    }
    set place [net_driver_place $net]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
step "choose nets"
set rechosen 0
foreach {iterm id} $choices {
  set nets {}
  foreach name [dict get $signals $id] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  if {[llength $nets] < 2} {
    continue
  }
  set current [$iterm getNet]
  $iterm disconnect
  set best [nearest_net $nets [$iterm getInst]]
  if {$best eq ""} {
    set best $current
  }
  $iterm connect $best
  if {$best ne $current} {
    touch $best
    incr rechosen
  }
}
record pins_on_nearer_nets $rechosen

# clock
# a new register hangs on the nearest leaf net of its own clock and gate that has room under the
# fanout limit; where none within reach has room, a copy of the nearest leaf buffer on the same
# parent net starts a new leaf, so no tree is built again
set register_clock_reach [ord::microns_to_dbu 150]
set spare_clock_reach [ord::microns_to_dbu 60]
proc gate_role {name} {
  foreach role {u_cg_filter u_cg_update u_cg_equalizer} {
    if {[regexp "(^|\[./\])${role}(\[./\]|$)" $name]} {
      return $role
    }
  }
  return $name
}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $added [$inst getName]]} {
    continue
  }
  lassign [clock_of $inst] clock gate
  set net [[$inst findITerm CLK] getNet]
  dict set leaf_nets [list $clock [gate_role $gate]] [$net getName] $net
}

proc sinks_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [net_loads $net] {
    lassign [centre [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    incr count
  }
  return [expr {$count == 0 ? [net_driver_place $net] : [list [expr {$x / $count}] [expr {$y / $count}]]}]
}

set clock_buffers 0
proc hang_on_tree {inst clock gate reach} {
  set domain [list $clock [gate_role $gate]]
  if {![dict exists $::leaf_nets $domain]} {
    error "eco: no leaf net of $clock [gate_role $gate] for [$inst getName]"
  }
  lassign [centre $inst] x y
  set ranked {}
  dict for {name net} [dict get $::leaf_nets $domain] {
    lassign [sinks_centre $net] nx ny
    lappend ranked [list [expr {abs($nx - $x) + abs($ny - $y)}] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set clock_pin [$inst findITerm CLK]
  foreach item $ranked {
    lassign $item distance net
    if {$distance > $reach} {
      break
    }
    if {[llength [net_loads $net]] < $::max_fanout} {
      join_net $clock_pin $net
      return
    }
  }
  foreach item $ranked {
    set leaf [lindex $item 1]
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    if {![is_buffer $buffer] || $parent eq "NULL" || [llength [net_loads $parent]] >= $::max_fanout} {
      continue
    }
    incr ::clock_buffers
    set name eco1_clkbuf_$::clock_buffers
    set copy [add_inst [[$buffer getMaster] getName] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $net
    touch $parent
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    join_net $clock_pin $net
    dict set ::leaf_nets $domain [$net getName] $net
    return
  }
  error "eco: no leaf net or parent with room for [$inst getName] on $clock [gate_role $gate]"
}

step clock
foreach item $new_registers {
  lassign $item inst clock gate reason
  hang_on_tree $inst $clock $gate $register_clock_reach
}
# a spare register takes the clock and gate of the register nearest to it, and a leaf of its own
# where no leaf with room lies close, so that no leaf of the earlier tree stretches to a spare
set registers_by_place {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $added [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    lappend registers_by_place $inst
  }
}
proc nearest_register {inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach other $::registers_by_place {
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set spare_domains {}
foreach inst $spare_registers {
  lassign [clock_of [nearest_register $inst]] clock gate
  dict set spare_domains [$inst getName] [list $clock $gate]
  hang_on_tree $inst $clock $gate $spare_clock_reach
}
record clock_buffers_added $clock_buffers

# scan
# each new scan register goes into the chain of its own clock and gate, behind the chain register
# nearest to it; the scan enable comes from the nearest net of the scan_en buffer tree
step scan
set scan_enable_nets {}
set work [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $work] > 0} {
  set work [lassign $work net]
  lappend scan_enable_nets $net
  foreach iterm [net_loads $net] {
    set cell [$iterm getInst]
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$cell getMaster] getName]]} {
      lappend work [output_net $cell]
    }
  }
}

set chain_rows {}
set chains {}
set map [open $::env(ECO_START_CHAINS)]
gets $map header
while {[gets $map line] >= 0} {
  lassign [split $line \t] chain position name clock gate
  dict lappend chains $chain $name
  dict set chain_domain $chain [list $clock $gate]
}
close $map
foreach inst [$block getInsts] {
  set by_name([string map {\\ ""} [$inst getName]]) $inst
}

proc stitch {inst clock gate} {
  set domain [list $clock [gate_role $gate]]
  lassign [centre $inst] x y
  set best ""
  dict for {chain members} $::chains {
    if {[dict get $::chain_domain $chain] ne $domain} {
      continue
    }
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set member $::by_name([lindex $members $position])
      lassign [centre $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $position]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain on $domain for [$inst getName]"
  }
  lassign $best distance chain position
  set members [dict get $::chains $chain]
  set next $::by_name([lindex $members [expr {$position + 1}]])
  set next_input [$next findITerm SCD]
  set from [$next_input getNet]
  join_net [$inst findITerm SCD] $from
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $::block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $q
  }
  join_net $next_input $q
  join_net [$inst findITerm SCE] [nearest_net $::scan_enable_nets $inst]
  dict set ::chains $chain [linsert $members [expr {$position + 1}] [string map {\\ ""} [$inst getName]]]
  set ::by_name([string map {\\ ""} [$inst getName]]) $inst
}

set plain_registers 0
foreach item $new_registers {
  lassign $item inst clock gate reason
  if {$reason eq "scan"} {
    stitch $inst $clock $gate
  } else {
    incr plain_registers
  }
}
foreach inst $spare_registers {
  lassign [dict get $spare_domains [$inst getName]] clock gate
  stitch $inst $clock $gate
}
record plain_registers_added $plain_registers

set map [open $stage_dir/scan_chains.tsv w]
puts $map "chain\tposition\tregister\tclock\tgate"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chain_domain $chain] clock gate
  set position 0
  foreach name [dict get $chains $chain] {
    puts $map "$chain\t$position\t$name\t$clock\t$gate"
    incr position
  }
}
close $map

# scan outputs
# the stitched chains drive scan_out from their last registers, some of which have no reset, where
# the RTL ties it low; an AND with scan_en at each pin holds scan_out low outside shift, and a
# buffer of its own drives the port. The enable is the nearest leaf of the scan_en tree, so that
# neither the port's driver nor a trunk is loaded
step "scan outputs"
set scan_enable_leaves {}
foreach net $scan_enable_nets {
  set leaf 1
  foreach iterm [net_loads $net] {
    if {[regexp {^sg13g2_buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend scan_enable_leaves $net
  }
}
set scan_out_gates 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set port_net [$bterm getNet]
  if {[net_driver $port_net] eq ""} {
    error "eco: [$bterm getName] has no driver"
  }
  set name eco1_scan_out_gate_$bit
  set gate [add_inst sg13g2_and2_1 $name]
  set buffer [add_inst sg13g2_buf_1 eco1_scan_out_buffer_$bit]
  set data [odb::dbNet_create $block ${name}_data]
  set gated [odb::dbNet_create $block ${name}_net]
  foreach iterm [$port_net getITerms] {
    join_net $iterm $data
  }
  [$gate findITerm A] connect $data
  [$gate findITerm X] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port_net
  touch $gated
  set pin [$bterm getBBox]
  foreach inst [list $gate $buffer] {
    set width [[$inst getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  join_net [$gate findITerm B] [nearest_net $scan_enable_leaves $gate]
  incr scan_out_gates
}
record scan_out_gates $scan_out_gates

step "legalize clock buffers"
legalize
global_connect

# the changed nets lose their wires and are routed again from the incremental global route
step "global route"
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
record nets_rerouted_by_patch $rerouted
save_step 2_global

# antennas on the new global routes, then fill and the detailed route
step antennas
set diode_cell sg13g2_antennanp
set antenna_margin 30
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
legalize
global_route -end_incremental
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

step "detailed route"
set drc_file $stage_dir/drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
record first_route_violations [router_violations $drc_file]
record first_route_antenna_nets $antennas
save_step 3_routed

# timing on wires extracted as sign-off extracts them; the constraints place port delays at the
# mean clock arrival, so they are read again on the extracted wires
proc extract {} {
  set spefs [extract_corners $::stage_dir/$::design]
  read_corner_spefs $spefs
  read_sdc $::env(FLOW_SDC)
  set_false_path -from [get_ports scan_en]
  read_corner_spefs $spefs
}

# repair rounds: design rules, hold and setup at both corners. The earlier layout's cells keep their
# size and place (dont_touch while the repair runs), so repairs size the new cells and add buffers;
# changed and moved cells lose the wires of their nets, which are routed again
set setup_margin 0.05
set hold_margin 0.05
proc repair_round {index} {
  step "repair $index"
  extract
  record_timing extracted_$index
  set before [cell_places]
  set kept {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_places [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $::hold_margin
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  legalize
  set after [cell_places]
  set changed {}
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::touched $name 1
  }
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  record repair_${index}_nets [dict size $changed]
  if {[dict size $changed] > 0} {
    detailed_route -output_drc $::drc_file -verbose 1
  }
  return [dict size $changed]
}
set rounds 0
while {$rounds < 2} {
  incr rounds
  if {[repair_round $rounds] == 0} {
    break
  }
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas > 0} {
  step "antenna round"
  remove_fillers
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  legalize
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_file -verbose 1
  set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
}
record router_violations [router_violations $drc_file]
record antenna_nets $antennas
save_step 4_repaired

step "final timing"
extract
record_timing routed
record slew_violations [sta::max_slew_violation_count]
record capacitance_violations [sta::max_capacitance_violation_count]
record fanout_violations [sta::max_fanout_violation_count]
report_paths routed

# nets whose wires the stage took up; scripts/eco_frozen.py counts the cells and wires against the
# earlier DEF
record nets_routed_again [dict size $touched]
set list [open $stage_dir/nets_routed_again.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $list [string map {\\ ""} $name]
}
close $list

# the finished database, DEF and netlists, as the final stage of the layout flow writes them
set final_dir $::env(ECO_FINAL)
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} \
  $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_physical.v
file copy -force $stage_dir/scan_chains.tsv $final_dir/scan_chains.tsv
file copy -force $summary_file $final_dir/eco_summary.txt
step done
