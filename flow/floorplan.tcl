source [file dirname [info script]]/setup.tcl
source $flow_dir/trace.tcl
load_design netlist
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc snap {value grid origin} {
  return [expr {$origin + $grid * round(($value - $origin) / $grid)}]
}

# macros by instance path
proc find_macro {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [under_path $inst $path]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $path: [llength $found] instances match"
  }
  return [lindex $found 0]
}

set macro_area 0.0
foreach {name path} $macro_paths {
  set macro($name) [find_macro $path]
  set width($name) [um [[$macro($name) getMaster] getWidth]]
  set height($name) [um [[$macro($name) getMaster] getHeight]]
  set macro_area [expr {$macro_area + $width($name) * $height($name)}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch [array get macro] $inst] < 0} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# outline from the routed cell area and the macros
foreach lib [$db getLibs] {
  if {[set core_site [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect / $row_height)}]
set x0 [expr {$site_width * ceil($core_margin / $site_width)}]
set y0 [expr {$row_height * ceil($core_margin / $row_height)}]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]] \
  -core_area [list $x0 $y0 $x1 $y1]
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2, macros %.3f mm2" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$macro_area / 1e6}]]

# tracks on the cell grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# north strip: tap memories at the ends, fifo pocket over the reference memory
proc put {name x y orient} {
  global macro site_width row_height x0 y0 x1 y1 width height location
  set x [snap $x $site_width $x0]
  set y [snap $y $row_height $y0]
  if {$x + $width($name) > $x1} {
    set x [expr {$x - $site_width * ceil(($x + $width($name) - $x1) / $site_width)}]
  }
  if {$y + $height($name) > $y1} {
    set y [expr {$y - $row_height * ceil(($y + $height($name) - $y1) / $row_height)}]
  }
  place_macro -macro_name [$macro($name) getName] -location [list $x $y] -orientation $orient -exact
  set location($name) [list $x $y]
}
put u_tap0 $x0 [expr {$y1 - $height(u_tap0)}] R0
put u_tap1 [expr {$x1 - $width(u_tap1)}] [expr {$y1 - $height(u_tap1)}] R0
put u_ref [expr {($x0 + $x1 - $width(u_ref)) / 2}] [expr {$y1 - $fifo_pocket_height - $height(u_ref)}] R0
set north_bottom [lindex $location(u_ref) 1]

# bands share what the strips leave
set strips [expr {$y1 - $north_bottom + $height(u_res0) + $height(u_res3)}]
set spare [expr {$core_height - $strips - $band_height(filter) - $band_height(update) - $band_height(equalizer)}]
foreach band {filter update equalizer} {
  set band_height($band) [expr {$band_height($band) + $spare / 3}]
}
if {$spare < 0} {
  error "floorplan: strips and bands exceed the core by [expr {-$spare}] um"
}

# residual strips: pins south above the update channel, flipped below it
set gap [expr {($core_width - 3 * $width(u_res0) - 2 * $edge_column) / 2}]
if {$gap < $residual_gap} {
  error "floorplan: gaps of $gap um between residual memories, under $residual_gap"
}
set upper_y [expr {$north_bottom - $band_height(filter) - $height(u_res0)}]
set lower_y [expr {$upper_y - $band_height(update) - $height(u_res3)}]
foreach index {0 1 2} {
  set x [expr {$x0 + $edge_column + $index * ($width(u_res0) + $gap)}]
  put u_res$index $x $upper_y R0
  put u_res[expr {$index + 3}] $x $lower_y MX
}

# equalizer memory on the south edge under the western residual memory, pins north
put u_eqs [expr {[lindex $location(u_res3) 0] + ($width(u_res3) - $width(u_eqs)) / 2}] $y0 MX

foreach name [array names macro] {
  $macro($name) setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channels beside the reference memory under the tap memories are too narrow for logic
set ref_x [lindex $location(u_ref) 0]
set ref_top [expr {[lindex $location(u_ref) 1] + $height(u_ref)}]
set tap_bottom [lindex $location(u_tap0) 1]
set tap0_right [expr {[lindex $location(u_tap0) 0] + $width(u_tap0)}]
set tap1_left [lindex $location(u_tap1) 0]
create_blockage -soft -region [list $tap0_right $tap_bottom $ref_x $ref_top]
create_blockage -soft -region [list [expr {$ref_x + $width(u_ref)}] $tap_bottom $tap1_left $ref_top]

# gaps between residual memories carry the vertical data, so logic stays out of them
foreach {west east} {u_res0 u_res1 u_res1 u_res2 u_res3 u_res4 u_res4 u_res5} {
  lassign $location($west) west_x strip_y
  create_blockage -soft -region [list [expr {$west_x + $width($west)}] [expr {$strip_y - $macro_halo}] \
    [lindex $location($east) 0] [expr {$strip_y + $height($west) + $macro_halo}]]
}

# pins by interface
set centre [expr {($x0 + $x1) / 2}]
set rec_low [expr {$lower_y + $macro_halo}]
set rec_high [expr {$lower_y + $height(u_res3) - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports {fe_* clk_fe rst_fe_n}] \
  -region top:[expr {$centre - 250}]-[expr {$centre + 250}]
set_io_pin_constraint -pin_names [get_ports {sym_* rst_dsp_n}] \
  -region bottom:[expr {$centre - 250}]-[expr {$centre - 10}]
set_io_pin_constraint -pin_names [get_ports {reg_* clk_reg rst_reg_n}] \
  -region bottom:[expr {$centre + 10}]-[expr {$centre + 330}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
  -region bottom:[expr {$centre + 330}]-[expr {$centre + 500}]
set_io_pin_constraint -pin_names [get_ports {rec_in* clk_rec rst_rec_n}] -region left:$rec_low-$rec_high
set_io_pin_constraint -pin_names [get_ports {rec_out* rec_clk_out}] -region right:$rec_low-$rec_high
set mirrored {}
for {set bit 0} {$bit < 136} {incr bit} {
  lappend mirrored "rec_in\[$bit\]" "rec_out\[$bit\]"
}
set_io_pin_constraint -mirrored_pins $mirrored
place_pin -pin_name clk_dsp -layer $pin_layer_vertical -location [list $centre 0.36] -pin_size {0.2 0.72}

# front-end and symbol pins in bit order over their whole stretch of edge; the pin placer packed them
# at one end, and their wires then ran along the edge to registers spread under it
proc spread_pins {pattern low high y} {
  global block pin_layer_vertical track_pitch_x
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name [lsort -dictionary $names] {
    set x [expr {$track_pitch_x * round(($low + ($index + 0.5) * $step) / $track_pitch_x)}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -pin_size {0.2 0.72}
    incr index
  }
}
# a derivative keeps the pins of the release that it replaces: each signal pin goes where the table of
# that layout puts it (name, layer, centre and size in um), and no pin may be left over
if {[info exists ::env(FLOORPLAN_PINS)] && $::env(FLOORPLAN_PINS) ne ""} {
  set table [open $::env(FLOORPLAN_PINS)]
  set placed 0
  foreach line [split [read $table] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] name layer x y pin_width pin_height
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: pin $name of $::env(FLOORPLAN_PINS) is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
    set given($name) 1
    incr placed
  }
  close $table
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![info exists given([$bterm getName])]} {
      error "floorplan: port [$bterm getName] has no place in $::env(FLOORPLAN_PINS)"
    }
  }
  puts "pins: $placed placed as $::env(FLOORPLAN_PINS) gives them"
} else {
  spread_pins fe_* [expr {$centre - 250}] [expr {$centre + 250}] [expr {$y1 + $y0 - 0.36}]
  spread_pins sym_* [expr {$centre - 250}] [expr {$centre - 10}] 0.36
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1.0
}

# regional gates together at the centre of the update channel
set channel_bottom [expr {$lower_y + $height(u_res3) + $macro_halo}]
set channel_top [expr {$upper_y - $macro_halo}]
set gate_y [snap [expr {($channel_bottom + $channel_top) / 2}] $row_height $y0]
set gate_x [expr {$centre - 16}]
set gates {}
foreach name {u_cg_filter u_cg_update u_cg_equalizer} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [under_path $inst $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock gate $name: [llength $found] instances match"
  }
  set gate [lindex $found 0]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [dbu $gate_y]} {
      set gate_orient [$row getOrient]
    }
  }
  $gate setLocationOrient $gate_orient
  $gate setLocation [dbu [snap $gate_x $site_width $x0]] [dbu $gate_y]
  $gate setPlacementStatus FIRM
  set gate_x [expr {$gate_x + [um [[$gate getMaster] getWidth]] + 2 * $site_width}]
  lappend gates $gate
}

source $flow_dir/scan_replace.tcl

# fences
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# a group takes its seed cells and the logic that serves only them
proc grow {seeds} {
  foreach inst $seeds {
    set member([$inst getName]) 1
  }
  set members $seeds
  set work $seeds
  while {[llength $work] > 0} {
    set next {}
    foreach inst $work {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
          continue
        }
        set cell [$driver getInst]
        if {[info exists member([$cell getName])] || [is_register $cell] || [is_clock_gate $cell]
            || [[$cell getMaster] isBlock]} {
          continue
        }
        set serves 1
        foreach load [net_loads $net] {
          if {![info exists member([[$load getInst] getName])]} {
            set serves 0
            break
          }
        }
        if {$serves} {
          set member([$cell getName]) 1
          lappend members $cell
          lappend next $cell
        }
      }
    }
    set work $next
  }
  return $members
}

proc fence {name box insts} {
  global block
  set region [odb::dbRegion_create $block $name]
  lassign $box xl yl xh yh
  odb::dbBox_create $region [dbu $xl] [dbu $yl] [dbu $xh] [dbu $yh]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  foreach inst $insts {
    $group addInst $inst
  }
  set area [cell_area $insts]
  set fill [expr {$area / (($xh - $xl) * ($yh - $yl))}]
  puts [format "fence %s: %d cells, %.0f um2 in %.0f x %.0f um, %.0f%%" \
    $name [llength $insts] $area [expr {$xh - $xl}] [expr {$yh - $yl}] [expr {100 * $fill}]]
}

# fifo pocket over the reference memory. The fence leaves the rows along the memory free: buffers that
# later steps add for the pocket's clock, scan-enable and tie nets join no fence, and the nearest free
# rows were under the memory's pin row, so their wires crossed the memory and crowded its pins
set seeds {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ([string match u_fe_fifo* [$inst getName]] || [lindex [clock_of $inst] 0] eq "clk_fe")} {
    lappend seeds $inst
  }
}
fence fifo_pocket [list [expr {$tap0_right + $macro_halo}] [expr {$ref_top + $macro_halo + $pocket_buffer_strip}] \
  [expr {$tap1_left - $macro_halo}] $y1] [grow $seeds]

# recording-bus stages in the edge columns beside the lower residual strip
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[string match "rec_in*" [$bterm getName]]} {
    foreach load [loads_through_buffers [$bterm getNet]] {
      if {[is_register [$load getInst]]} {
        lappend west [$load getInst]
      }
    }
  }
  if {[string match "rec_out*" [$bterm getName]]} {
    set driver [net_driver [$bterm getNet]]
    set cells [list [$driver getInst]]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach cell $cells {
        lappend east $cell
        if {[is_register $cell]} {
          continue
        }
        foreach pin [$cell getITerms] {
          if {[$pin isInputSignal] && [set from [net_driver [$pin getNet]]] ne ""} {
            lappend next [$from getInst]
          }
        }
      }
      set cells $next
    }
  }
}
set column_bottom [expr {$lower_y - $macro_halo}]
set column_top [expr {$lower_y + $height(u_res3) + $macro_halo}]
fence rec_west [list $x0 $column_bottom [expr {[lindex $location(u_res3) 0] - $macro_halo}] $column_top] \
  [grow [lsort -unique $west]]
fence rec_east [list [expr {[lindex $location(u_res5) 0] + $width(u_res5) + $macro_halo}] $column_bottom \
  $x1 $column_top] [grow [lsort -unique $east]]

# enable registers of the regional gates beside them, with the logic that serves only the enables;
# the whole sequencer there drew its wires through the residual gaps and overflowed them
set cluster [grow $gates]
set enable_registers {}
foreach inst $cluster {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"
        && [set driver [net_driver [$pin getNet]]] ne "" && [is_register [$driver getInst]]} {
      lappend enable_registers [$driver getInst]
    }
  }
}
set cluster [concat $cluster [lsort -unique $enable_registers]]
set side [expr {max(sqrt([cell_area $cluster] / $fence_density), $enable_fence_side)}]
set gate_centre [expr {$gate_y + $row_height / 2}]
fence gate_enables [list [expr {$centre - $side / 2}] [expr {$gate_centre - $side / 2}] \
  [expr {$centre + $side / 2}] [expr {$gate_centre + $side / 2}]] $cluster

source $flow_dir/pdn.tcl

save_stage
