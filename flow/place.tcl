source [file dirname [info script]]/setup.tcl
source $flow_dir/trace.tcl
load_design floorplan
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# a first placement gives the registers their places for stitching
step "first placement"
global_placement -density $place_density
if {[info exists spare_group]} {
  step spares
  source $flow_dir/spares.tcl
}
step stitch
source $flow_dir/scan_stitch.tcl

# a port buffer joins the fence of the cells on its other side
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![is_buffer $buffer] || [$buffer getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    foreach pin [$buffer getITerms] {
      set other [$pin getNet]
      if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} {
        continue
      }
      foreach far [$other getITerms] {
        if {[$far getInst] ne $buffer} {
          lappend groups [[$far getInst] getGroup]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
      [lindex $groups 0] addInst $buffer
    }
  }
}

# timing-driven placement of the stitched netlist
step "timing-driven placement"
if {[info exists spares]} {
  hold_spares FIRM
}
global_placement -timing_driven -density $place_density
step repair
estimate_parasitics -placement
repair_design
if {[info exists spares]} {
  hold_spares PLACED
}

# buffers that repair put inside a fence join it
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}
# read data is registered at the memory, so a read register that global placement pushed across its
# memory goes back beside the pin that feeds it, and legalization then finds it a row there
set returned 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set north [expr {[$macro getOrient] eq "MX"}]
  set offset [ord::microns_to_dbu [expr {$macro_halo + 5.0}]]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [net_loads $net] {
      set cell [$load getInst]
      set height [[$cell getMaster] getHeight]
      set y [lindex [$cell getLocation] 1]
      if {![is_register $cell] || ($north ? $y >= [$box yMax] : $y + $height <= [$box yMin])} {
        continue
      }
      set y [expr {$north ? [$box yMax] + $offset : [$box yMin] - $offset - $height}]
      $cell setLocation [[$iterm getBBox] xMin] $y
      incr returned
    }
  }
}
puts "read registers returned beside their memories: $returned"

step "detailed placement"
detailed_placement
check_placement -verbose
save_stage

# utilization over the core, macros included
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set summary [open $stage_dir/place_summary.txt w]
puts $summary [format "utilization %.1f %%" [expr {100 * ($cells + $macros) / $core_area}]]
puts $summary [format "cell_area_um2 %.0f" $cells]
puts $summary [format "macro_area_um2 %.0f" $macros]
puts $summary [format "core_um %.2f %.2f" [um [$core dx]] [um [$core dy]]]

# fence density
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set inside 0.0
  set outside 0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax]
        && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
      set master [$inst getMaster]
      set inside [expr {$inside + [um [$master getWidth]] * [um [$master getHeight]]}]
    } else {
      incr outside
    }
  }
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  puts $summary [format "fence %s density %.1f %% outside %d" [$region getName] [expr {100 * $inside / $area}] $outside]
}

# scan enable tree
set tree_buffers 0
set tree_fanout 0
set nets [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads [net_loads $net]
    set tree_fanout [expr {max($tree_fanout, [llength $loads])}]
    foreach load $loads {
      if {[is_buffer [$load getInst]]} {
        incr tree_buffers
        lappend next [output_net [$load getInst]]
      }
    }
  }
  set nets $next
}
puts $summary "scan_enable_buffers $tree_buffers"
puts $summary "scan_enable_max_fanout $tree_fanout"

# unconstrained ends and missing port delays, for the integration checks
check_setup -verbose > $stage_dir/place_check_setup.rpt

# slack in func, where the slow corner binds
report_worst_slack -max -digits 3
report_tns -digits 3
puts $summary [format "worst_slack_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "total_negative_slack_ns %.3f" [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/place_setup.rpt

# congestion estimate
step "global route"
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $stage_dir/place_congestion.rpt
set edges 0
set overflow 0
set worst 0.0
# the router writes no report when no edge is congested
if {![file exists $stage_dir/place_congestion.rpt]} {
  close [open $stage_dir/place_congestion.rpt w]
}
set report [open $stage_dir/place_congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    incr edges
    incr overflow [expr {$usage - $capacity}]
    if {$capacity > 0} {
      set worst [expr {max($worst, 100.0 * $usage / $capacity)}]
    }
  }
}
close $report
puts $summary "congested_gcell_edges $edges"
puts $summary "route_overflow_tracks $overflow"
puts $summary [format "worst_gcell_usage_pct %.0f" $worst]
close $summary
step done
