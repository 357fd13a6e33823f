set failures 0
proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::failures
}
proc pass {item message} {
  puts "ok   $item: $message"
}

# targets of the floorplan
set target_utilization 52.0
set utilization_tolerance 4.0
set target_aspect 1.6
set aspect_tolerance 0.01
set top_layer TopMetal1
set minimum_keep_out 10.0
set pocket_height 145.0
set filter_band 250.0
set update_channel 150.0
set residual_gap 90.0
set edge_column 80.0
set pin_sides {
  fe_* N clk_fe N rst_fe_n N
  sym_* S reg_* S scan_* S clk_dsp S clk_reg S rst_dsp_n S rst_reg_n S
  rec_in* W clk_rec W rst_rec_n W
  rec_out* E rec_clk_out E
}
set chain_clocks {0 clk_dsp 1 clk_dsp 2 clk_dsp 3 clk_dsp 4 clk_dsp 5 clk_fe 6 clk_reg 7 clk_rec}
set dsp_gates {u_cg_filter u_cg_update u_cg_equalizer {}}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc in_range {value low high} {
  return [expr {$value >= $low && $value <= $high}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# register or input port behind a net, through buffers
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set cell [$driver getInst]
    if {![is_buffer $cell]} {
      return [list cell $cell]
    }
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

# scan_out may pass the chain's last register through an AND with scan_en, which holds it low
# outside shift
proc scan_out_source {net} {
  set source [source_of $net]
  if {[lindex $source 0] eq "cell" && [regexp {^sg13g2_and2_[0-9]+$} [[[lindex $source 1] getMaster] getName]]} {
    set cell [lindex $source 1]
    set a [source_of [[$cell findITerm A] getNet]]
    set b [source_of [[$cell findITerm B] getNet]]
    if {$b eq {port scan_en}} {
      return $a
    }
    if {$a eq {port scan_en}} {
      return $b
    }
  }
  return $source
}

# clock port and regional gate of a register: the gate nearest the port, since a register may also
# sit behind a clock gate of its own
proc clock_path {inst} {
  set gate ""
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [source_of [$pin getNet]]
    if {[lindex $source 0] eq "port"} {
      return [list [lindex $source 1] $gate]
    }
    if {[lindex $source 0] ne "cell"} {
      return {}
    }
    set cell [lindex $source 1]
    if {[$cell findITerm GCLK] eq "NULL"} {
      return {}
    }
    set gate [$cell getName]
    set pin [$cell findITerm CLK]
  }
  return {}
}

proc gate_role {name} {
  foreach role {u_cg_filter u_cg_update u_cg_equalizer} {
    if {[regexp "(^|\[./\])${role}(\[./\]|$)" $name]} {
      return $role
    }
  }
  return $name
}

if {[catch {
  foreach name {CHECK_DEF CHECK_CHAINS CHECK_SETTINGS} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }

  # flow settings
  set settings [interp create]
  foreach file $::env(CHECK_SETTINGS) {
    $settings eval [list source $file]
  }
  set value [$settings eval {set utilization}]
  if {abs(100 * $value - $target_utilization) > 0.01} {
    fail "settings utilization" "[expr {100 * $value}] % set, target $target_utilization %"
  }
  set value [$settings eval {set aspect}]
  if {abs($value - $target_aspect) > 0.001} {
    fail "settings aspect" "$value set, target $target_aspect"
  }
  set value [$settings eval {set top_routing_layer}]
  if {$value ne $top_layer} {
    fail "settings layers" "top routing layer $value, target $top_layer"
  }
  set value [lindex [split [$settings eval {set signal_layers}] -] end]
  if {$value ne $top_layer} {
    fail "settings layers" "signal layers end on $value, target $top_layer"
  }
  set keep_out [$settings eval {set macro_halo}]
  if {$keep_out < $minimum_keep_out} {
    fail "settings keep-out" "macro halo $keep_out um, at least $minimum_keep_out"
  }
  set macro_paths [$settings eval {set macro_paths}]
  set tech_lef [$settings eval {set tech_lef}]
  set cell_lef [$settings eval {set cell_lef}]
  set value [$settings eval {set scan_chains}]
  if {[llength $value] != 24} {
    fail "settings chains" "[expr {[llength $value] / 3}] chains set, target 8"
  }
  interp delete $settings

  # placed design
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*_bm_bist.lef] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # outline
  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  set aspect [expr {$core_width / $core_height}]
  if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    fail outline [format "core %.1f x %.1f um, aspect %.3f, target %.1f" $core_width $core_height $aspect $target_aspect]
  } else {
    pass outline [format "core %.1f x %.1f um, aspect %.3f, long side east-west" $core_width $core_height $aspect]
  }

  # utilization
  set cells 0.0
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set utilization [expr {100 * ($cells + $macro_area) / ($core_width * $core_height)}]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail utilization [format "%.1f %%, target %.0f %% within %.0f" $utilization $target_utilization $utilization_tolerance]
  } else {
    pass utilization [format "%.1f %% (cells %.3f mm2, macros %.3f mm2)" $utilization [expr {$cells / 1e6}] [expr {$macro_area / 1e6}]]
  }

  # macros by the plan's names, with their pin edge
  set names {u_tap0 u_tap1 u_ref u_res0 u_res1 u_res2 u_res3 u_res4 u_res5 u_eqs}
  if {[llength $macros] != [llength $names]} {
    fail macros "[llength $macros] macros, target [llength $names]"
  }
  foreach name $names {
    if {![dict exists $macro_paths $name]} {
      error "macro $name has no instance path in the settings"
    }
    set path [dict get $macro_paths $name]
    set found {}
    foreach inst $macros {
      set inst_name [string map {\\ ""} [$inst getName]]
      if {$inst_name eq $path || [string first "$path." $inst_name] == 0 || [string first "$path/" $inst_name] == 0} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "macro $name: [llength $found] instances"
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set x0($name) [um [$box xMin]]
    set y0($name) [um [$box yMin]]
    set x1($name) [um [$box xMax]]
    set y1($name) [um [$box yMax]]
    set pin [[$inst findITerm A_CLK] getBBox]
    set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set faces($name) [expr {$pin_y - $y0($name) < $y1($name) - $pin_y ? "S" : "N"}]
    set orient($name) [$inst getOrient]
    if {$x0($name) < $core_x0 || $x1($name) > $core_x1 || $y0($name) < $core_y0 || $y1($name) > $core_y1} {
      fail "macro $name" "outside the core"
    }
  }
  foreach {name side} {u_tap0 S u_tap1 S u_ref S u_res0 S u_res1 S u_res2 S u_res3 N u_res4 N u_res5 N u_eqs N} {
    if {$faces($name) ne $side} {
      fail "macro $name pins" "face $faces($name) ($orient($name)), target $side"
    } else {
      pass "macro $name pins" "face $side ($orient($name))"
    }
  }

  # strips north to south
  set centre [expr {($core_x0 + $core_x1) / 2}]
  set north_bottom [expr {min($y0(u_tap0), $y0(u_tap1), $y0(u_ref))}]
  set checks [list \
    "u_tap0 at the north-west corner" [expr {$x0(u_tap0) - $core_x0 < 1 && $core_y1 - $y1(u_tap0) < 5}] \
    "u_tap1 at the north-east corner" [expr {$core_x1 - $x1(u_tap1) < 1 && $core_y1 - $y1(u_tap1) < 5}] \
    "u_ref centred" [expr {abs(($x0(u_ref) + $x1(u_ref)) / 2 - $centre) < 5}] \
    "fifo pocket over u_ref" [expr {$core_y1 - $y1(u_ref) >= $pocket_height}] \
    "filter band" [expr {$north_bottom - $y1(u_res0) >= $filter_band}] \
    "upper residual strip in a row" [expr {$y0(u_res0) == $y0(u_res1) && $y0(u_res1) == $y0(u_res2)}] \
    "lower residual strip in a row" [expr {$y0(u_res3) == $y0(u_res4) && $y0(u_res4) == $y0(u_res5)}] \
    "update channel" [expr {$y0(u_res0) - $y1(u_res3) >= $update_channel}] \
    "u_eqs in the equalizer band" [expr {$y1(u_eqs) < $y0(u_res3)}] \
  ]
  foreach strip {{u_res0 u_res1 u_res2} {u_res3 u_res4 u_res5}} {
    lassign $strip west middle east
    lappend checks "$strip west to east" [expr {$x1($west) + $residual_gap <= $x0($middle) && $x1($middle) + $residual_gap <= $x0($east)}]
    lappend checks "$strip edge columns" [expr {$x0($west) - $core_x0 >= $edge_column && $core_x1 - $x1($east) >= $edge_column}]
  }
  foreach {item ok} $checks {
    if {$ok} {
      pass "strips" $item
    } else {
      fail "strips" $item
    }
  }

  # keep-out around macros
  set keep [ord::microns_to_dbu [expr {$keep_out - 0.01}]]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set halo [$macro getBBox]
      if {[$box xMax] > [$halo xMin] - $keep && [$box xMin] < [$halo xMax] + $keep
          && [$box yMax] > [$halo yMin] - $keep && [$box yMin] < [$halo yMax] + $keep} {
        if {$intruders < 5} {
          fail "keep-out" "[$inst getName] within $keep_out um of [$macro getName]"
        }
        incr intruders
      }
    }
  }
  if {$intruders == 0} {
    pass "keep-out" "no cell within $keep_out um of a macro"
  } elseif {$intruders > 5} {
    fail "keep-out" "[expr {$intruders - 5}] more cells within $keep_out um of a macro"
  }

  # pins by interface
  set die [$block getDieArea]
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $pin_sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set side W
    } elseif {[$box xMax] >= [$die xMax]} {
      set side E
    } elseif {[$box yMin] <= [$die yMin]} {
      set side S
    } elseif {[$box yMax] >= [$die yMax]} {
      set side N
    } else {
      set side none
    }
    if {$expected eq ""} {
      fail "pin $name" "not in the pin plan"
      incr wrong
    } elseif {$side ne $expected} {
      fail "pin $name" "on side $side, target $expected"
      incr wrong
    }
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$side in {W E} && ![in_range $y $y0(u_res3) $y1(u_res3)]} {
      fail "pin $name" "at y $y um, beside the lower residual strip ($y0(u_res3) to $y1(u_res3))"
      incr wrong
    }
    if {$name eq "clk_dsp" && abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $centre) > 20} {
      fail "pin clk_dsp" "not at the south centre"
      incr wrong
    }
    foreach layer_box [$bterm getBPins] {
      foreach shape [$layer_box getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
          fail "pin $name" "on [[$shape getTechLayer] getName], above $top_layer"
          incr wrong
        }
      }
    }
  }
  if {$wrong == 0} {
    pass pins "every port on its planned edge"
  }

  # nothing above the top routing layer: no layer or via above it is named in the DEF
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set above {}
  foreach layer [$tech getLayers] {
    set upper [expr {[$layer getType] eq "CUT" ? [$layer getUpperLayer] : $layer}]
    if {$upper ne "NULL" && [$upper getRoutingLevel] > $top_level} {
      lappend above [$layer getName]
    }
  }
  foreach via [concat [$tech getVias] [$block getVias]] {
    if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
      lappend above [$via getName]
    }
  }
  # the non-default rules of the clock nets give widths for every layer and draw nothing there
  set def [open $::env(CHECK_DEF)]
  set text [read $def]
  close $def
  regsub {\nNONDEFAULTRULES .*?\nEND NONDEFAULTRULES} $text "\n" text
  set uses 0
  foreach name $above {
    set count [regexp -all "\\m[string map {. \\.} $name]\\M" $text]
    if {$count > 0} {
      fail layers "$name named $count times"
      incr uses
    }
  }
  unset text
  if {$uses == 0} {
    pass layers "no pin, wire or via above $top_layer"
  }

  # scan chains from the map, held to the netlist; the map names registers without escapes
  foreach inst [$block getInsts] {
    set by_name([string map {\\ ""} [$inst getName]]) $inst
  }
  set map [open $::env(CHECK_CHAINS)]
  gets $map header
  while {[gets $map line] >= 0} {
    lassign [split $line \t] chain position name clock gate
    lappend chain_registers($chain) $name
  }
  close $map
  if {[lsort -integer [array names chain_registers]] ne {0 1 2 3 4 5 6 7}} {
    fail chains "chains [lsort [array names chain_registers]], target 0 to 7"
  }
  set gates_seen {}
  foreach {chain clock} $chain_clocks {
    if {![info exists chain_registers($chain)]} {
      continue
    }
    set previous [list port "scan_in\[$chain\]"]
    set domains {}
    set broken 0
    foreach name $chain_registers($chain) {
      set inst [expr {[info exists by_name($name)] ? $by_name($name) : "NULL"}]
      if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        fail "chain $chain" "$name is not a scan register"
        incr broken
        break
      }
      set source [source_of [[$inst findITerm SCD] getNet]]
      if {[lindex $source 0] ne [lindex $previous 0]
          || ([lindex $source 0] eq "port" && [lindex $source 1] ne [lindex $previous 1])
          || ([lindex $source 0] eq "cell" && [lindex $source 1] ne [lindex $previous 1])} {
        fail "chain $chain" "$name does not follow the previous link"
        incr broken
        break
      }
      set domain [clock_path $inst]
      lappend domains [list [lindex $domain 0] [gate_role [lindex $domain 1]]]
      set in_chain([$inst getName]) $chain
      set previous [list cell $inst]
    }
    if {$broken} {
      continue
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set source [expr {$out eq "NULL" ? {} : [scan_out_source [$out getNet]]}]
    if {[lindex $source 1] ne [lindex $previous 1]} {
      fail "chain $chain" "scan_out\[$chain\] is not driven by the last register"
      continue
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
      fail "chain $chain" "crosses clocks or gates: $domains"
      continue
    }
    lassign [lindex $domains 0] chain_clock gate
    if {$chain_clock ne $clock} {
      fail "chain $chain" "on $chain_clock, target $clock"
      continue
    }
    lappend gates_seen $gate
    pass "chain $chain" "[llength $chain_registers($chain)] registers on $chain_clock [expr {$gate eq {} ? {ungated} : $gate}]"
  }
  foreach gate $dsp_gates {
    if {$gate ni $gates_seen} {
      fail chains "no clk_dsp chain [expr {$gate eq {} ? {ungated} : "behind $gate"}]"
    }
  }

  # every scan register in one chain, on scan_en, and no synchronizer first stage
  set loose 0
  set first_stages 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set source [source_of [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "cell" && [[lindex $source 1] findITerm CLK] ne "NULL"
        && [lindex [clock_path [lindex $source 1]] 0] ne [lindex [clock_path $inst] 0]
        && [info exists in_chain($name)]} {
      fail "chain $in_chain($name)" "holds synchronizer first stage $name"
      incr first_stages
    }
    if {[$inst findITerm SCE] eq "NULL"} {
      continue
    }
    if {![info exists in_chain($name)]} {
      incr loose
      if {$loose <= 5} {
        fail chains "scan register $name is in no chain"
      }
    }
    if {[source_of [[$inst findITerm SCE] getNet]] ne {port scan_en}} {
      fail "scan enable" "$name is not on scan_en through buffers"
    }
  }
  if {$first_stages == 0} {
    pass chains "no synchronizer first stage in a chain"
  }

  # every clock gate opens in shift: its test enable is scan_en through buffers, or an OR with it
  set gates 0
  set shut 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    incr gates
    set source [source_of [[$inst findITerm SCE] getNet]]
    if {$source eq {port scan_en}} {
      continue
    }
    set opened 0
    if {[lindex $source 0] eq "cell" && [regexp {^sg13g2_or2_[0-9]+$} [[[lindex $source 1] getMaster] getName]]} {
      foreach pin {A B} {
        if {[source_of [[[lindex $source 1] findITerm $pin] getNet]] eq {port scan_en}} {
          set opened 1
        }
      }
    }
    if {!$opened} {
      fail "scan enable" "clock gate [$inst getName] does not open on scan_en"
      incr shut
    }
  }
  if {$shut == 0} {
    pass "scan enable" "$gates clock gates open on scan_en"
  }
} message]} {
  fail check $message
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
exit 0
