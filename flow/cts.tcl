source [file dirname [info script]]/setup.tcl
source $flow_dir/trace.tcl

# scan_en stays free, so that hold repair also pads the shift paths
set ::scan_enable_free 1
load_design place
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc find_one {name test} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[{*}$test $inst] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cts: $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "cts: port $name has no net"
  }
  return [$bterm getNet]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

# every load of a clock net must be a clock pin: a register, a clock gate, a macro clock or a named buffer
proc clock_loads {net allowed} {
  set loads [net_loads $net]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set clock_pin [expr {([is_register $inst] || [is_clock_gate $inst]) && $pin eq "CLK"}]
    set macro_pin [expr {[is_macro $inst] && [regexp {^[AB]_CLK$} $pin]}]
    if {!$clock_pin && !$macro_pin && [$inst getName] ni $allowed} {
      error "cts: clock net [$net getName] drives [$inst getName]/$pin, which is no clock pin"
    }
  }
  return $loads
}

# geometry
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set centre [expr {($core_x0 + $core_x1) / 2}]
foreach lib [$db getLibs] {
  if {[set core_site [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]

# update channel between the residual strips
set upper_bottom $core_y1
set lower_top $core_y0
foreach index {0 1 2} {
  set upper_bottom [expr {min($upper_bottom, [um [[[find_one u_res$index is_macro] getBBox] yMin]])}]
  set lower_top [expr {max($lower_top, [um [[[find_one u_res[expr {$index + 3}] is_macro] getBBox] yMax]])}]
}
set channel_middle [expr {($upper_bottom + $lower_top) / 2}]

# placement of the cells that this stage puts in by hand
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return "NULL"
}

proc join_region {inst} {
  lassign [$inst getLocation] x y
  set region [region_at $x $y]
  if {$region ne "NULL" && [$inst getGroup] eq "NULL"} {
    [lindex [$region getGroups] 0] addInst $inst
  }
}

proc put_cell {inst x y} {
  global site_width row_height core_x0 core_y0 core_x1 core_y1
  set width [um [[$inst getMaster] getWidth]]
  set x [expr {min(max($x - $width / 2, $core_x0), $core_x1 - $width)}]
  set y [expr {min(max($y - $row_height / 2, $core_y0), $core_y1 - $row_height)}]
  set x [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
  set y [expr {$core_y0 + $row_height * round(($y - $core_y0) / $row_height)}]
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == [dbu $y]} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  join_region $inst
}

# a cell between a macro pin and its net, just outside the halo on the pin's side
proc cell_before_pin {iterm master name signal_type} {
  global block db macro_halo row_height
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType $signal_type
  $iterm disconnect
  $iterm connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  lassign [pin_location $iterm] x y
  set macro_y [um [[[$iterm getInst] getBBox] yMin]]
  set y [expr {$y < $macro_y + 1.0 ? $y - $macro_halo - $row_height : $y + $macro_halo + $row_height}]
  put_cell $inst $x $y
  return $inst
}

# macros with their halo block the line of a trunk; a point inside one moves to its near side
set blocked {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
      [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}

proc clear_of_macros {x y from_x from_y} {
  global blocked row_height
  foreach box $blocked {
    lassign $box xl yl xh yh
    if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
      if {$from_x == $x} {
        set y [expr {$from_y < $y ? $yl - $row_height : $yh + $row_height}]
      } else {
        set x [expr {$from_x < $x ? $xl - $row_height : $xh + $row_height}]
      }
    }
  }
  return [list $x $y]
}

# buffers along a path of straight legs, evenly by length, one at the start and one at the end
proc points_along {path segment} {
  set length [path_length $path]
  set count [expr {max(1, int(ceil($length / $segment)))}]
  set points {}
  set from [lindex $path 0]
  for {set step 0} {$step <= $count} {incr step} {
    set remaining [expr {$length * $step / $count}]
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
      lassign $start x0 y0
      lassign $end x1 y1
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $leg || $end eq [lindex $path end]} {
        set share [expr {$leg > 0 ? min(1.0, $remaining / $leg) : 0.0}]
        set point [clear_of_macros [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] {*}$from]
        break
      }
      set remaining [expr {$remaining - $leg}]
    }
    lappend points $point
    set from $point
  }
  return $points
}

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# a chain of clock buffers fed by net; returns the net at its end
proc buffer_chain {net name points master} {
  global block db trunk_cells trunk_nets
  set index 0
  foreach point $points {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$index]
    set out [odb::dbNet_create $block ${name}_${index}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    put_cell $inst {*}$point
    lappend trunk_cells $inst
    lappend trunk_nets $out
    set net $out
    incr index
  }
  return $net
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

set trunk_cells {}
set trunk_nets {}
set trunk_segment 400.0

# clk_dsp trunk from the south pin up the centre line to the gate cluster
set gates {}
foreach name {u_cg_filter u_cg_update u_cg_equalizer} {
  lappend gates [find_one $name is_clock_gate]
}
set dsp_net [port_net clk_dsp]
set dsp_loads [clock_loads $dsp_net {}]
set gate_pins {}
set ungated_pins {}
foreach iterm $dsp_loads {
  if {[[$iterm getInst] getName] in [lmap gate $gates { $gate getName }]} {
    lappend gate_pins $iterm
  } else {
    lappend ungated_pins $iterm
  }
}
if {[llength $gate_pins] != 3 || [llength $ungated_pins] == 0} {
  error "cts: clk_dsp drives [llength $gate_pins] regional gates and [llength $ungated_pins] ungated sinks"
}

# the gates stay where the floorplan put them, at the centre of the update channel
set cluster_x 0.0
set cluster_y 0.0
foreach iterm $gate_pins {
  lassign [pin_location $iterm] x y
  set cluster_x [expr {$cluster_x + $x / 3}]
  set cluster_y [expr {$cluster_y + $y / 3}]
}
if {abs($cluster_x - $centre) > 50.0 || abs($cluster_y - $channel_middle) > 50.0} {
  error [format "cts: gate cluster at %.1f %.1f, not at the channel centre %.1f %.1f" \
    $cluster_x $cluster_y $centre $channel_middle]
}
lassign [port_location clk_dsp] pin_x pin_y
set dsp_path [list [list $pin_x [expr {$core_y0 + $row_height}]] \
  [list $pin_x [expr {$cluster_y - 2 * $row_height}]] [list $cluster_x [expr {$cluster_y - 2 * $row_height}]]]
foreach iterm $dsp_loads {
  $iterm disconnect
}
set cluster_net [buffer_chain $dsp_net clk_dsp_trunk [points_along $dsp_path $trunk_segment] $trunk_buffer]
move_loads $gate_pins $cluster_net

# root of the ungated tree beside the gates
set ungated_root [odb::dbInst_create $block [$db findMaster $trunk_buffer] clk_dsp_ungated_root]
set ungated_net [odb::dbNet_create $block clk_dsp_ungated]
$ungated_net setSigType CLOCK
[$ungated_root findITerm A] connect $cluster_net
[$ungated_root findITerm X] connect $ungated_net
put_cell $ungated_root $cluster_x [expr {$cluster_y + 2 * $row_height}]
lappend trunk_cells $ungated_root
move_loads $ungated_pins $ungated_net
puts [format "clk_dsp trunk: %d buffers over %.0f um, %d ungated sinks" \
  [llength $trunk_cells] [path_length $dsp_path] [llength $ungated_pins]]

# clk_rec: west pin to the centre of the update channel, then two mirrored branches to the sinks of each half
set rec_net [port_net clk_rec]
set forward [find_one u_rec_clk_out is_buffer]
set rec_loads [clock_loads $rec_net [list [$forward getName]]]
set west_pins {}
set east_pins {}
foreach iterm $rec_loads {
  lassign [[$iterm getInst] getLocation] x y
  if {[um $x] < $centre} {
    lappend west_pins $iterm
  } else {
    lappend east_pins $iterm
  }
}
if {[llength $west_pins] == 0 || [llength $east_pins] < 2} {
  error "cts: clk_rec has [llength $west_pins] west and [llength $east_pins] east sinks"
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + [um $inst_x] / [llength $pins]}]
    set y [expr {$y + [um $inst_y] / [llength $pins]}]
  }
  return [list $x $y]
}

# the branches run back along the channel and down the edge columns, mirrored about the centre line
lassign [port_location clk_rec] pin_x pin_y
lassign [centroid $west_pins] column_x west_y
set rec_y [expr {$lower_top + $macro_halo + 4 * $row_height}]
set rec_path [list [list [expr {$core_x0 + $site_width * 10}] $pin_y] [list $column_x $pin_y] \
  [list $column_x $rec_y] [list $centre $rec_y]]
set west_path [list [list $centre $rec_y] [list $column_x $rec_y] [list $column_x $west_y]]
set east_path [list [list $centre $rec_y] [list [expr {2 * $centre - $column_x}] $rec_y] \
  [list [expr {2 * $centre - $column_x}] $west_y]]
foreach iterm $rec_loads {
  $iterm disconnect
}
set branch_net [buffer_chain $rec_net clk_rec_trunk [points_along $rec_path $trunk_segment] $trunk_buffer]
set west_net [buffer_chain $branch_net clk_rec_west [points_along $west_path $trunk_segment] $trunk_buffer]
set east_points [points_along $east_path $trunk_segment]
set east_net [buffer_chain $branch_net clk_rec_east $east_points $trunk_buffer]
move_loads $west_pins $west_net
set forward_pin [$forward findITerm A]
move_loads [lsearch -all -inline -not $east_pins $forward_pin] $east_net

# the forwarded clock passes two cells of its own on the way to its port, so it may tap the branch one buffer early
set east_last [$block findInst clk_rec_east_[expr {[llength $east_points] - 1}]]
move_loads [list $forward_pin] [[$east_last findITerm A] getNet]
lassign [port_location rec_clk_out] out_x out_y
put_cell $forward [expr {$out_x - 20.0}] $out_y
puts [format "clk_rec: trunk %.0f um, branches %.0f and %.0f um, %d west and %d east sinks" \
  [path_length $rec_path] [path_length $west_path] [path_length $east_path] \
  [llength $west_pins] [llength $east_pins]]

# regional spines: a large driver beside each root feeds one net, laid on Metal5 and TopMetal1, to a
# tap at the centre of each group of the root's sinks; the tree builder works only below the taps.
# Groups come from a few rounds of k-means on the sink locations, started from sinks evenly spaced in
# x, with distance in y counted three times, so that they follow the bands and never span a strip
proc sink_groups {pins count} {
  set points {}
  foreach iterm $pins {
    lappend points [pin_location $iterm]
  }
  set order [lsort -real -index 0 [lmap point $points { set point }]]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $order [expr {int(($index + 0.5) * [llength $order] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach iterm $pins point $points {
      lassign $point x y
      set best 0
      set best_distance 1e12
      foreach centre $centres index [lsearch -all $centres *] {
        set distance [expr {abs($x - [lindex $centre 0]) + $::spine_height_weight * abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list [list $iterm $x $y]]]
    }
    set moved 0
    foreach group $members index [lsearch -all $members *] {
      if {[llength $group] == 0} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      if {$centre ne [lindex $centres $index]} {
        set moved 1
      }
      lset centres $index $centre
    }
    if {!$moved} {
      break
    }
  }
  set groups {}
  foreach group $members centre $centres {
    if {[llength $group] > 0} {
      lappend groups [list $centre [lmap member $group { lindex $member 0 }]]
    }
  }
  return $groups
}

# a group taller than a macro strip, or wider than a tap's tree serves well, is split in two until
# none is; outlying sinks then get a small group of their own instead of stretching a large one
proc split_groups {groups} {
  global spine_group_height spine_group_span
  set done {}
  while {[llength $groups] > 0} {
    set groups [lassign $groups group]
    lassign $group centre pins
    set xs {}
    set ys {}
    foreach iterm $pins {
      lassign [pin_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $height}]
    if {[llength $pins] > 1 && ($height > $spine_group_height || $span > $spine_group_span)} {
      lappend groups {*}[sink_groups $pins 2]
    } else {
      lappend done $group
    }
  }
  return $done
}

set spine_cells {}
set spine_nets {}
set tap_nets {}
proc build_spine {net region} {
  global block db spine_driver spine_tap spine_sinks_per_tap spine_cells spine_nets tap_nets spine_taps
  set loads [net_loads $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set count [expr {max(1, round([llength $loads] / double($spine_sinks_per_tap)))}]
  set groups [lsort -real -index {0 0} [split_groups [sink_groups $loads $count]]]

  # the cells' fanout limit of 8 holds on the spine too, so a spine of more taps gets a driver for
  # each run of taps from west to east
  set drivers [expr {int(ceil([llength $groups] / 8.0))}]
  set per_driver [expr {int(ceil([llength $groups] / double($drivers)))}]
  set index 0
  foreach group $groups {
    set number [expr {$index / $per_driver}]
    if {$index % $per_driver == 0} {
      set driver [odb::dbInst_create $block [$db findMaster $spine_driver] clk_dsp_spine_${region}_$number]
      set spine [odb::dbNet_create $block clk_dsp_spine_${region}_${number}_net]
      $spine setSigType CLOCK
      [$driver findITerm A] connect $net
      [$driver findITerm X] connect $spine
      put_cell $driver {*}[pin_location [net_driver $net]]
      lappend spine_cells $driver
      lappend spine_nets $spine
    }
    lassign $group centre pins
    set tap [odb::dbInst_create $block [$db findMaster $spine_tap] clk_dsp_tap_${region}_$index]
    set tap_net [odb::dbNet_create $block clk_dsp_tap_${region}_${index}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $spine
    [$tap findITerm X] connect $tap_net
    foreach iterm $pins {
      $iterm connect $tap_net
    }
    put_cell $tap {*}[clear_of_macros {*}$centre {*}[pin_location [$driver findITerm X]]]
    lappend spine_cells $tap
    lappend tap_nets $tap_net
    lappend spine_taps($region) $tap
    puts [format "spine %s %d, tap %d: %d sinks about %.0f %.0f" $region $number $index [llength $pins] {*}$centre]
    incr index
  }
}

set spine_sinks_per_tap 150
set spine_height_weight 3.0
set spine_group_height 250.0
set spine_group_span 700.0
# memory clock pins leave the regional nets while the trees are built, and are hung later on leaf
# nets of their own region, beside registers of the region's middle arrival
set memory_pins {}
foreach gate $gates {
  foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    if {[is_macro [$iterm getInst]]} {
      lappend memory_pins [list $iterm $gate]
      $iterm disconnect
    }
  }
}

# clock gates that synthesis inferred drive their registers without a tree, so each drives a compact
# group: a gate whose registers lie apart is copied, with the same clock, enable and test enable, once
# for each group of at most inferred_group_size registers within inferred_group_span of each other
set regional_names [lmap gate $gates { $gate getName }]
set inferred_gates {}
set inferred_copies 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [$inst getName] in $regional_names} {
    continue
  }
  set registers [net_loads [[$inst findITerm GCLK] getNet]]
  set count [expr {int(ceil([llength $registers] / double($inferred_group_size)))}]
  while 1 {
    set groups [sink_groups $registers $count]
    set wide 0
    foreach group $groups {
      lassign $group centre pins
      set xs {}
      set ys {}
      foreach iterm $pins {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $inferred_group_span || [llength $pins] > $inferred_group_size} {
        set wide 1
      }
    }
    if {!$wide || $count >= [llength $registers]} {
      break
    }
    incr count
  }
  set index 0
  foreach group $groups {
    lassign $group centre pins
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$index]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block [$inst getName]_copy_${index}_net]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      move_loads $pins $gated
      incr inferred_copies
    }
    put_cell $copy {*}$centre
    lappend inferred_gates $copy
    incr index
  }
}
puts "inferred clock gates: [llength $inferred_gates], $inferred_copies of them copies for registers apart"

build_spine $ungated_net ungated
foreach gate $gates {
  regexp {u_cg_([a-z]+)} [$gate getName] -> region
  build_spine [[$gate findITerm GCLK] getNet] $region
}

# trunks, spines and upper tree levels on Metal5 and TopMetal1, the trunks with double width and spacing;
# the router keeps to the layers only if the route stage sets the same clock layers
set_routing_layers -signal $signal_layers -clock Metal5-TopMetal1
create_ndr -name clock_trunk -width {Metal1:Metal4 *1 Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1:Metal4 *1 Metal5:TopMetal1 *2 TopMetal2 *1}
foreach net [concat $trunk_nets $spine_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
detailed_placement
foreach inst [concat $trunk_cells $spine_cells [list $forward] $gates] {
  $inst setPlacementStatus FIRM
}
# trunk and spine buffers stay as placed; their nets stay free, since the branch ends are roots of trees
set_dont_touch [lmap inst $trunk_cells { $inst getName }]

# trees under the spine taps, both clk_rec branches and the small clocks; the taps' trees take their
# own buffer list where the settings give one
set tap_tree_nets [lmap net $tap_nets { $net getName }]
set other_tree_nets [list [$west_net getName] [$east_net getName] [[port_net clk_fe] getName] [[port_net clk_reg] getName]]
set tool_arguments {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  set tool_arguments $::env(CTS_TOOL_ARGS)
}
if {$tap_tree_buffers eq $tree_buffers && $tap_tree_root_buffer eq $tree_root_buffer} {
  set tree_calls [list [list [concat $tap_tree_nets $other_tree_nets] $tree_root_buffer $tree_buffers]]
} else {
  set tree_calls [list [list $tap_tree_nets $tap_tree_root_buffer $tap_tree_buffers] \
    [list $other_tree_nets $tree_root_buffer $tree_buffers]]
}
foreach call $tree_calls {
  lassign $call nets root buffers
  clock_tree_synthesis -clk_nets $nets -root_buf $root -buf_list $buffers \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 150 \
    {*}$tool_arguments
}

proc join_regions {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getGroup] eq "NULL"} {
      join_region $inst
    }
  }
}

# register and macro clock pins below a net of the tree, also behind clock gates that synthesis inferred
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend nets [output_net $inst]
      } elseif {[is_register $inst] || [is_macro $inst]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# late arrival at the slow corner, the latest of all corners
proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc arrival_at {iterm corner} {
  set pin [sta_pin $iterm]
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "cts: no arrival at [get_full_name $pin] at the $corner corner"
  }
  return $late
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# a buffer between net's driver and all its loads; returns the buffer
proc buffer_after {net master name} {
  global block db
  set driver [net_driver $net]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm [net_loads $net] {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  put_cell $inst {*}[pin_location $driver]
  return $inst
}

proc timing_update {} {
  estimate_parasitics -placement
}

# the tree builder keeps its buffers out of the fences, so a buffer whose loads all lie in one
# fence would drive them from outside it, over u_ref into the fifo pocket; it moves to its loads
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set regions {}
  set sum_x 0.0
  set sum_y 0.0
  set loads [net_loads $net]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend regions [region_at $x $y]
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $loads] > 0 && [llength [lsort -unique $regions]] == 1 && [lindex $regions 0] ne "NULL"} {
    put_cell $inst [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  }
}
# a clock gate that synthesis inferred takes the place of a tree level above its registers, so that
# they arrive with the region's other registers
proc tap_above {net} {
  global spine_cells
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {$inst in $spine_cells} {
      return [$inst getName]
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set inferred_reach 150.0
join_regions
detailed_placement
set_propagated_clock [all_clocks]
timing_update

# the regional gate above a clock net
proc regional_gate_above {net} {
  global regional_names
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst getName] in $regional_names} {
      return [$inst getName]
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# mean arrival of each region's registers that sit behind no inferred gate, and of each gate's own
foreach gate $gates {
  set others {}
  foreach iterm [tree_sinks [[$gate findITerm GCLK] getNet]] {
    set driver [net_driver [$iterm getNet]]
    if {[is_register [$iterm getInst]] && $driver ne "" && ![is_clock_gate [$driver getInst]]} {
      lappend others $iterm
    }
  }
  set region_mean([$gate getName]) [mean_arrival $others]
  set arrivals [lmap iterm $others { late_arrival $iterm }]
  set region_low([$gate getName]) [tcl::mathfunc::min {*}$arrivals]
  set region_high([$gate getName]) [tcl::mathfunc::max {*}$arrivals]
}

# a gate's registers against its region: how far outside the region's range they fall, then their
# mean's distance from the region's mean
proc gate_offset {inst} {
  global region_mean region_low region_high
  set region [regional_gate_above [[$inst findITerm CLK] getNet]]
  if {$region eq ""} {
    return ""
  }
  set arrivals [lmap iterm [net_loads [[$inst findITerm GCLK] getNet]] { late_arrival $iterm }]
  set outside [expr {max(0.0, $region_low($region) - [tcl::mathfunc::min {*}$arrivals],
                         [tcl::mathfunc::max {*}$arrivals] - $region_high($region))}]
  set mean [expr {[tcl::mathfunc::max {*}$arrivals] / 2 + [tcl::mathfunc::min {*}$arrivals] / 2}]
  return [list $outside [expr {abs($mean - $region_mean($region))}]]
}
proc no_nearer {offset other} {
  return [expr {[lindex $offset 0] > [lindex $other 0] - 0.001}]
}

# a gate whose registers fall outside their region's range tries the net that feeds its leaf
# buffer, or where that is at the fanout limit of eight, the nearest net of that level under the same
# spine tap with room, within inferred_reach; it stays there only if its registers come nearer the
# range. Gates inside the range stay on their leaf, since a gate lifted without need lands early once
# the layout is extracted
proc leaf_parent {net} {
  global spine_cells trunk_cells
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set buffer [$driver getInst]
  if {![is_buffer $buffer] || $buffer in $spine_cells || $buffer in $trunk_cells} {
    return ""
  }
  return [[$buffer findITerm A] getNet]
}
set parents {}
foreach inst [$block getInsts] {
  if {[is_buffer $inst] && $inst ni $spine_cells && $inst ni $trunk_cells} {
    set net [output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [leaf_parent $net] ne ""} {
      foreach iterm [net_loads $net] {
        if {[is_register [$iterm getInst]] || [is_clock_gate [$iterm getInst]]} {
          lappend parents [list [leaf_parent $net] [tap_above $net] [pin_location [$inst findITerm A]]]
          break
        }
      }
    }
  }
}
set moves {}
foreach inst $inferred_gates {
  set offset [gate_offset $inst]
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set parent [leaf_parent $leaf]
  if {$offset eq "" || $parent eq "" || [lindex $offset 0] == 0.0} {
    continue
  }
  if {[llength [net_loads $parent]] >= 8} {
    set tap [tap_above $parent]
    lassign [pin_location $clock_pin] gate_x gate_y
    set best ""
    set best_distance $inferred_reach
    foreach candidate $parents {
      lassign $candidate net net_tap location
      if {$net_tap ne $tap || [llength [net_loads $net]] >= 8} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $gate_x) + abs([lindex $location 1] - $gate_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    set parent $best
  }
  $clock_pin disconnect
  $clock_pin connect $parent
  lappend moves [list $inst $leaf $offset]
}
timing_update
set inferred_moved 0
foreach move $moves {
  lassign $move inst leaf offset
  if {[no_nearer [gate_offset $inst] $offset]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
  } else {
    incr inferred_moved
  }
}
timing_update
puts "inferred clock gates: [llength $inferred_gates], $inferred_moved on the level above their leaf, the others on their leaf nets"

# trees that start at one point are delayed at their roots to the latest of them, because the
# tree builder balances no listed net against another
set balance_buffer sg13g2_buf_4
set balance_cells {}
proc balance {roots} {
  global balance_buffer balance_cells sinks
  set latest 0.0
  foreach root $roots {
    set sinks($root) [tree_sinks [output_net $root]]
    set mean($root) [mean_arrival $sinks($root)]
    set latest [expr {max($latest, $mean($root))}]
  }
  foreach root $roots {
    set step 0.1
    set count 0
    while {$latest - $mean($root) > 0.6 * $step && $count < 12} {
      set before $mean($root)
      lappend balance_cells [buffer_after [output_net $root] $balance_buffer [$root getName]_delay_$count]
      timing_update
      set mean($root) [mean_arrival $sinks($root)]
      set step [expr {$mean($root) - $before}]
      incr count
    }
    puts [format "balance %s: %d buffers, mean arrival %.3f ns against %.3f" \
      [$root getName] $count $mean($root) $latest]
  }
}
foreach spine [lsort [array names spine_taps]] {
  balance $spine_taps($spine)
}
balance [list $ungated_root {*}$gates]
set west_root [net_driver $west_net]
set east_root [net_driver $east_net]
balance [list [$west_root getInst] [$east_root getInst]]

# the forwarded clock taps the branch where its port arrival comes nearest the east stage
proc forward_offset {} {
  global east_root sinks
  set driver [net_driver [port_net rec_clk_out]]
  return [expr {[late_arrival $driver] - [mean_arrival $sinks([$east_root getInst])]}]
}
set early_offset [forward_offset]
set early_net [$forward_pin getNet]
set end_net $east_net
while {[llength [net_loads $end_net]] == 1 && [[lindex [net_loads $end_net] 0] getInst] in $balance_cells} {
  set end_net [output_net [[lindex [net_loads $end_net] 0] getInst]]
}
move_loads [list $forward_pin] $end_net
timing_update
set end_offset [forward_offset]
if {abs($early_offset) < abs($end_offset)} {
  move_loads [list $forward_pin] $early_net
  timing_update
}
puts [format "rec_clk_out: %.3f ns from the east stage one buffer up the branch, %.3f at its end" \
  $early_offset $end_offset]

# nets of a tree whose loads are all registers
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads [net_loads $net]
    set registers 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [output_net $inst]
      } elseif {[is_register $inst]} {
        incr registers
      }
    }
    if {$registers > 0 && $registers == [llength $loads]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# each memory clock pin joins a leaf net of its region within reach, under the fanout limit, whose
# registers arrive nearest the middle of the region's range at both corners; the pin then arrives
# with those registers, within a picosecond on the routed layout. The arrivals are read on a global
# route of the whole design, since the placement estimate misses single leaf nets by up to about
# 100 ps at the slow corner
set memory_reach 150.0
set memory_margin 0.25
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
foreach gate $gates {
  set registers {}
  foreach iterm [tree_sinks [[$gate findITerm GCLK] getNet]] {
    if {[is_register [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  foreach corner {slow fast} {
    set low($gate,$corner) 1e9
    set high($gate,$corner) -1e9
    foreach iterm $registers {
      set late($iterm,$corner) [arrival_at $iterm $corner]
      set low($gate,$corner) [expr {min($low($gate,$corner), $late($iterm,$corner))}]
      set high($gate,$corner) [expr {max($high($gate,$corner), $late($iterm,$corner))}]
    }
  }
  set leaves($gate) {}
  foreach net [leaf_nets [[$gate findITerm GCLK] getNet]] {
    set loads [net_loads $net]
    set cost 0.0
    foreach corner {slow fast} {
      set mean 0.0
      foreach iterm $loads {
        set mean [expr {$mean + $late($iterm,$corner) / [llength $loads]}]
      }
      set middle [expr {($low($gate,$corner) + $high($gate,$corner)) / 2}]
      set cost [expr {max($cost, abs($mean - $middle) / ($high($gate,$corner) - $low($gate,$corner)))}]
    }
    lappend leaves($gate) [list $net $cost [pin_location [net_driver $net]]]
  }
}
set memory_outside 0
foreach item $memory_pins {
  lassign $item iterm gate
  lassign [pin_location $iterm] pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach leaf $leaves($gate) {
    lassign $leaf net cost location
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$distance > $memory_reach || [llength [net_loads $net]] >= 8} {
      continue
    }
    if {$cost + $distance / 3000.0 < $best_cost} {
      set best $net
      set best_cost [expr {$cost + $distance / 3000.0}]
      set best_spread $cost
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of [$gate getName] with room within $memory_reach um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set outer [expr {$best_spread > 0.5 - $memory_margin}]
  incr memory_outside $outer
  puts [format "memory clock %s: on %s, %.2f of the range from its middle%s" $name [$best getName] \
    $best_spread [expr {$outer ? ", in the outer quarter" : ""}]]
}

# clock lead of a memory whose read path is short at the settings' period: its clock pin moves up its
# region's tree to a net that arrives early by the shortfall plus memory_lead_margin, so that the read
# check's clock term, register arrival less memory arrival, covers it. The pin leaves the leaf for a
# net of the tree above it rather than delaying the read registers, whose fan-out would lose the time
proc read_slack {iterm} {
  set paths [find_timing_paths -from [sta_pin $iterm] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [net_loads $net] {
      if {[is_buffer [$iterm getInst]]} {
        lappend nets [output_net [$iterm getInst]]
      }
    }
  }
  return $found
}

# the tap nets whose trees clock a memory's read registers
proc read_taps {iterm} {
  set taps {}
  foreach pin [[$iterm getInst] getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [net_loads [$pin getNet]] {
      if {![is_register [$load getInst]]} {
        continue
      }
      set net [[[$load getInst] findITerm CLK] getNet]
      while {$net ne "NULL" && [net_driver $net] ne ""} {
        set inst [[net_driver $net] getInst]
        if {[lsearch -exact $::tap_nets $net] >= 0 || ![is_buffer $inst]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
      if {[lsearch -exact $::tap_nets $net] >= 0} {
        lappend taps $net
      }
    }
  }
  return [lsort -unique $taps]
}

# the latest net of a list that arrives by target within reach of the pin, with room under the
# fanout limit; else the earliest of them, marked late
proc lead_net {iterm nets target} {
  lassign [pin_location $iterm] pin_x pin_y
  set best ""
  set earliest ""
  foreach net $nets {
    set driver [net_driver $net]
    set loads [net_loads $net]
    if {$driver eq "" || [lsearch -exact $::spine_nets $net] >= 0 || [llength $loads] >= 8} {
      continue
    }
    lassign [pin_location $driver] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $::memory_lead_reach} {
      continue
    }
    set arrival [arrival_at [lindex $loads 0] slow]
    if {$arrival <= $target && ($best eq "" || $arrival > $best_arrival)} {
      set best $net
      set best_arrival $arrival
    }
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $arrival
    }
  }
  if {$best ne ""} {
    return [list $best 1]
  }
  return [list $earliest 0]
}

set memory_leads {}
if {[info exists memory_lead_margin]} {
  foreach item $memory_pins {
    lassign $item iterm gate
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slack [read_slack $iterm]
    if {$slack eq "" || $slack >= $memory_lead_margin} {
      continue
    }
    set pin_arrival [arrival_at $iterm slow]
    set target [expr {$pin_arrival - ($memory_lead_margin - $slack)}]

    # the trees of the read registers' own spine taps first, so that the memory's branch splits from
    # theirs at the tap, then the whole region
    set own {}
    foreach tap [read_taps $iterm] {
      lappend own {*}[tree_nets $tap]
    }
    lassign [lead_net $iterm $own $target] best early
    if {!$early} {
      lassign [lead_net $iterm [lrange [tree_nets [[$gate findITerm GCLK] getNet]] 1 end] $target] best early
    }
    if {$best eq ""} {
      error "cts: no net of the [$gate getName] tree within $memory_lead_reach um of $name for its lead"
    }
    if {!$early} {
      puts "memory lead $name: no net early enough, the earliest within reach taken"
    }
    $iterm disconnect
    $iterm connect $best
    set lead [expr {$pin_arrival - [arrival_at $iterm slow]}]
    set after [read_slack $iterm]
    lappend memory_leads [list $name $slack $lead $after]
    puts [format "memory lead %s: read slack %.3f ns, moved to %s, %.3f ns earlier, read slack now %.3f ns" \
      $name $slack [$best getName] $lead $after]
  }
}
timing_update

join_regions
detailed_placement
foreach inst $balance_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $spine_cells $balance_cells] { $inst getName }]

# timing with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
timing_update

# repair at both corners; shift paths are timed too, since scan_en is free
# scan_en itself is a constant in each mode, so paths that start at it are left to neither repair
set_false_path -from [get_ports scan_en]
set hold_margin 0.05
repair_design
repair_timing -setup

# the memories ask about 1 ns of hold at the slow corner; a delay cell goes in front of each data,
# mask, address or enable pin that lacks the margin, and more while it still lacks it
set memory_hold_margin 0.1
set delay_cell sg13g2_dlygate4sd3_1
set delay_cells {}
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK $pin] || [string match *BIST* $pin]} {
        continue
      }
      set slack [get_property [sta_pin $iterm] slack_min]
      if {[string is double -strict $slack] && $slack < $memory_hold_margin} {
        lappend short $iterm
      }
    }
  }
  puts "memory hold, round $round: [llength $short] pins under $memory_hold_margin ns"
  if {[llength $short] == 0} {
    break
  }
  foreach iterm $short {
    # a bus bit's brackets would make the new names escaped identifiers in the netlist
    set name [string map {[ _ ] _} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]_hold_$round
    lappend delay_cells [cell_before_pin $iterm $delay_cell $name SIGNAL]
  }
  join_regions
  detailed_placement
  timing_update
}
set_dont_touch [lmap inst $delay_cells { $inst getName }]
puts "memory hold: [llength $delay_cells] delay cells"

# hold everywhere else
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose
timing_update

# summary
set summary [open $stage_dir/cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -scene $corner]]
}
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
set memory_hold 1e9
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
        set slack [get_property [sta_pin $iterm] slack_min]
        if {[string is double -strict $slack]} {
          set memory_hold [expr {min($memory_hold, $slack)}]
        }
      }
    }
  }
}
puts $summary [format "memory_input_hold_ns %.3f" $memory_hold]
puts $summary "memory_delay_cells [llength $delay_cells]"
puts $summary "balance_cells [llength $balance_cells]"
puts $summary "memory_clocks_outside_range $memory_outside"
puts $summary "inferred_gates [llength $inferred_gates]"
puts $summary "inferred_gates_moved $inferred_moved"
foreach lead $memory_leads {
  lassign $lead name slack earlier after
  puts $summary [format "memory_lead_%s_ns %.3f" [string map {.u_macro ""} [lindex [split $name /] 0]] $earlier]
}
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/cts_hold.rpt

global_connect
save_stage
