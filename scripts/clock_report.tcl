set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
source $root/flow/settings.tcl
source $root/flow/parasitics.tcl
source $root/flow/trace.tcl
source $root/scripts/gate_enable.tcl

set modes {func shift}
set corners {slow fast}
set dsp_insertion_limit 3.0
set dsp_skew_limit 0.6
set gate_spread_limit 0.15
set gated_share_limit 0.80
set rec_insertion_limit 2.7
set rec_skew_limit 0.5
set regional_gates {u_cg_filter u_cg_update u_cg_equalizer}
set planned_insertion 2.75
# half the smallest inferred gate delay at the fast corner (about 0.1 ns), so a gate that adds a stage
# leaves the range, while the few tens of picoseconds that leaf balancing leaves do not fail
set inferred_range_tolerance 0.05

# memory clock leads, where the settings allow them (memory_lead_margin)
set leads_allowed [info exists memory_lead_margin]
set memory_read_modes {func shift}
set memories_without_lead {u_ref u_eq_region.u_eqs}
set planned_skew 0.5

proc fail {message} {
  puts stderr "clock report: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# arrival of the rising clock edge, or of the falling one behind an odd count of inverters
proc arrival {pin inverted side} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value]} {
    fail "no $side arrival at [get_full_name $pin]"
  }
  return $value
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[1-3]_1)$} [[$inst getMaster] getName]]
}

# sinks behind a port: {pin inverted gate inferred} for registers and macros, ports reached through
# buffers; gate is the clock gate nearest the port, which sets the region, and inferred is the innermost
# gate below it that is no regional gate, or empty
proc trace_clock {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  set sinks {}
  set work [list [list [$bterm getNet] 0 {}]]
  while {[llength $work] > 0} {
    set work [lassign $work item]
    lassign $item net inverted gates
    lappend ::clock_nets $net
    foreach other [$net getBTerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        lappend sinks [list port:[$other getName] $inverted {*}[sink_gates $gates]]
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]/$pin
      if {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend work [list $next [expr {$inverted ^ [is_inverter $inst]}] $gates]
        }
      } elseif {[is_clock_gate $inst] && $pin eq "CLK"} {
        lappend ::clock_gates_reached [list [$inst getName] $port $inverted $gates]
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} {
          lappend work [list $next $inverted [concat $gates [list [$inst getName]]]]
        }
      } elseif {[is_register $inst] && $pin eq "CLK"} {
        lappend sinks [list $name $inverted {*}[sink_gates $gates]]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^[AB]_CLK$} $pin]} {
        lappend sinks [list $name $inverted {*}[sink_gates $gates]]
      } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        # an antenna diode only loads the net
      } else {
        fail "clock $port reaches $name, which is no clock pin"
      }
    }
  }
  return $sinks
}

proc sink_gates {gates} {
  set inner [lindex $gates end]
  if {$inner ne "" && [region_of $inner] in $::regional_gates} {
    set inner ""
  }
  return [list [lindex $gates 0] $inner]
}

proc region_of {gate} {
  foreach name $::regional_gates {
    if {[regexp "(^|\[./\])${name}(\[./\]|$)" $gate]} {
      return $name
    }
  }
  return [expr {$gate eq "" ? "ungated" : "other:$gate"}]
}

# clock drivers from a sink up to its port, nearest first, as {pin inverter}
proc clock_drivers {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set port [input_port $net]
    if {$port ne ""} {
      lappend chain [list port:$port 0]
      return $chain
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend chain [list [$inst getName]/[[$driver getMTerm] getName] [is_inverter $inst]]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  fail "no clock path from [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to a port"
}

# common-path credit of two sinks: late less early arrival at the last driver that both share
proc common_credit {launch capture} {
  set launch_chain [clock_drivers $launch]
  set launch_pins [lmap item $launch_chain { lindex $item 0 }]
  foreach item [clock_drivers $capture] {
    set name [lindex $item 0]
    set index [lsearch -exact $launch_pins $name]
    if {$index < 0} {
      continue
    }
    # the port's rising edge, behind the inverters up to and including the shared pin
    set inverted 0
    foreach above [lrange $launch_chain $index end] {
      set inverted [expr {$inverted ^ [lindex $above 1]}]
    }
    if {[string match port:* $name]} {
      set pin [sta::find_pin [string range $name 5 end]]
    } else {
      set pin [get_pins $name]
    }
    return [expr {[arrival $pin $inverted max] - [arrival $pin $inverted min]}]
  }
  fail "clock paths of [[$launch getInst] getName] and [[$capture getInst] getName] share no driver"
}

# the worst read path from each memory's A_CLK, as records {read macro ok slack launch capture credit
# skew register leaf} or {read macro none reason}; launch is the late arrival at A_CLK, capture the early
# one at the capturing register, skew the timer's clk_skew of the path, and leaf the clock term that
# A_CLK would get on the capturing register's own leaf net
proc memory_read_measure {out mode} {
  if {!$::leads_allowed || $mode ni $::memory_read_modes} {
    return
  }
  set block [ord::get_db_block]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
  foreach macro [lsort $macros] {
    set inst [$block findInst $macro]
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL"} {
      puts $out [list read $macro none "no A_CLK pin"]
      continue
    }

    # path ends live only until the next timing query, so their figures are copied out first
    set worst {}
    foreach path_end [find_timing_paths -from [get_pins $macro/A_CLK] -path_delay max -group_path_count 1 \
        -endpoint_path_count 1] {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set slack [get_property $path_end slack]
      if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_property $path_end endpoint] [sta::time_sta_ui [$path_end target_clk_delay]] \
          [sta::time_sta_ui [$path_end clk_skew]]]
      }
    }
    if {[llength $worst] == 0} {
      puts $out [list read $macro none "no constrained read path"]
      continue
    }
    lassign $worst slack end capture skew
    set register [sta::sta_to_db_inst [$end instance]]
    if {$register eq "NULL" || ![is_register $register]} {
      puts $out [list read $macro none "read path ends at [get_full_name $end], no register"]
      continue
    }
    set launch [arrival [get_pins $macro/A_CLK] 0 max]
    set clock_pin [$register findITerm CLK]
    set credit [common_credit $iterm $clock_pin]
    set leaf [expr {$capture - [arrival [get_pins [$register getName]/CLK] 0 max] \
      + [common_credit $clock_pin $clock_pin]}]
    puts $out [list read $macro ok $slack $launch $capture $credit $skew [$register getName] $leaf]
  }
}

# one mode at one corner: read the layout, time it and write the arrivals
set clock_nets {}
set clock_gates_reached {}

proc measure {mode corner def figures} {
  global root tech_lef cell_lef sram_dir sram_masters cell_lib sram_corner regional_gates
  set_thread_count 4
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_liberty $cell_lib($corner)
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
  read_def $def
  set ::clock_tree_built 1
  read_sdc [file join $root [setting CLOCK_REPORT_SDC_[string toupper $mode] constraints/$mode.sdc]]

  set parasitics [setting CLOCK_REPORT_PARASITICS placement]
  switch $parasitics {
    placement {
      set_flow_rc $corner
      estimate_parasitics -placement
    }
    extract {
      read_spef [dict get [extract_corners [file rootname [setting CLOCK_REPORT_OUT]]_$mode] $corner]
    }
    spef {
      read_spef [setting CLOCK_REPORT_SPEF_[string toupper $corner]]
    }
    default {
      fail "parasitics '$parasitics' is none of placement, extract, spef"
    }
  }

  set block [ord::get_db_block]
  set out [open $figures w]
  foreach clock {clk_dsp clk_fe clk_reg clk_rec} {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      fail "$mode $corner: no clock $clock"
    }
  }

  # clk_dsp trunk: single-load buffers from the port to the net that feeds the gates
  set net [[$block findBTerm clk_dsp] getNet]
  set index 0
  while {[llength [net_loads $net]] == 1 && [is_repeater [[lindex [net_loads $net] 0] getInst]]} {
    set inst [[lindex [net_loads $net] 0] getInst]
    set net [output_net $inst]
    set output [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    puts $out [list trunk $index [$inst getName] [arrival $output 0 max] [arrival $output 0 min]]
    incr index
  }
  set gates_found 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set region [region_of [$inst getName]]
      set clock_pin [get_pins [$inst getName]/CLK]
      set gated_pin [get_pins [$inst getName]/GCLK]
      puts $out [list gate $region [$inst getName] [arrival $clock_pin 0 max] [arrival $clock_pin 0 min] \
        [arrival $gated_pin 0 max] [arrival $gated_pin 0 min]]
      incr gates_found
    }
  }
  puts $out [list trunk_end [$net getName] $index $gates_found]

  # regional spines: the drivers beside the gates and the taps above the trees
  foreach inst [$block getInsts] {
    if {[regexp {^clk_dsp_(spine|tap)_([a-z]+)_[0-9]+$} [$inst getName] -> level region]} {
      set output [get_pins [$inst getName]/X]
      puts $out [list spine $level $region [$inst getName] [arrival $output 0 max] [arrival $output 0 min]]
    }
  }

  # sinks of every clock
  foreach port {clk_dsp clk_rec clk_fe clk_reg} {
    foreach sink [trace_clock $port] {
      lassign $sink name inverted gate inferred
      if {[string match port:* $name]} {
        set pin [sta::find_pin [string range $name 5 end]]
        set kind port
      } else {
        set pin [get_pins $name]
        set kind [expr {[[[$block findInst [file dirname $name]] getMaster] isBlock] ? "macro" : "register"}]
      }
      if {$port eq "clk_dsp"} {
        set group [region_of $gate]
      } elseif {$port eq "clk_rec"} {
        set group forwarded
        if {$kind ne "port"} {
          set box [[$block findInst [file dirname $name]] getBBox]
          set die [$block getDieArea]
          set group [expr {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax] ? "west" : "east"}]
        }
      } else {
        set group all
      }
      puts $out [list sink $port $group $kind $name [arrival $pin $inverted max] [arrival $pin $inverted min] \
        $inferred]
    }
  }

  # inferred gates: the region of the gate nearest the port above each, or the clock where there is none
  set inferred_gates {}
  foreach item $::clock_gates_reached {
    lassign $item gate port inverted above
    if {[region_of $gate] in $regional_gates} {
      continue
    }
    set region [expr {$port eq "clk_dsp" ? "ungated" : $port}]
    if {$port eq "clk_dsp" && [llength $above] > 0} {
      set region [region_of [lindex $above 0]]
    }
    set clock_pin [get_pins $gate/CLK]
    puts $out [list inferred $gate $region [arrival $clock_pin $inverted max] [arrival $clock_pin $inverted min]]
    lappend inferred_gates $gate
  }
  gate_enable_measure $out $mode
  inferred_enable_measure $out $mode $inferred_gates
  memory_read_measure $out $mode
  close $out

  # extracted wires exist only on a routed layout
  if {$parasitics eq "extract"} {
    foreach net [lsort -unique $::clock_nets] {
      if {[$net getWire] eq "NULL"} {
        fail "$mode $corner: clock net [$net getName] has no routed wire to extract"
      }
    }
  }
}

if {[info exists ::env(CLOCK_REPORT_SESSION)]} {
  lassign $::env(CLOCK_REPORT_SESSION) mode corner def figures
  measure $mode $corner $def $figures
  exit 0
}

# one session for each mode and corner, as sign-off times them
set def [file normalize [setting CLOCK_REPORT_DEF]]
set report [file normalize [setting CLOCK_REPORT_OUT]]
if {![file readable $def]} {
  fail "cannot read $def"
}
set work [file rootname $report].sessions
file mkdir $work
set tool [auto_execok [setting CLOCK_REPORT_TOOL openroad]]
if {$tool eq ""} {
  fail "no [setting CLOCK_REPORT_TOOL openroad] on the path"
}
foreach mode $modes {
  foreach corner $corners {
    set figures $work/$mode.$corner.tcl
    file delete $figures
    set ::env(CLOCK_REPORT_SESSION) [list $mode $corner $def $figures]
    set log $work/$mode.$corner.log
    if {[catch {exec {*}$tool -no_init -no_splash -exit $script >& $log}]} {
      set reason {}
      set file [open $log]
      foreach text [split [read $file] \n] {
        if {[regexp {^(clock report: |Error|\[ERROR)} $text]} {
          lappend reason $text
        }
      }
      close $file
      fail "$mode $corner session failed: [join $reason {; }] (see $log)"
    }
    if {![file readable $figures]} {
      fail "$mode $corner session wrote no figures"
    }
  }
}
unset ::env(CLOCK_REPORT_SESSION)

proc minimum {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc maximum {values} {
  return [tcl::mathfunc::max {*}$values]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc signed {value} {
  if {$value eq ""} {
    return -
  }
  return [format %+.3f $value]
}

set failures {}
proc check {ok message} {
  if {!$ok} {
    lappend ::failures $message
  }
}

set lines {}
proc line {args} {
  lappend ::lines [string trimright [format {*}$args]]
}

line "clock report of %s" [file tail $def]
line "parasitics: %s; arrivals of the active edge, late (early), ns" [setting CLOCK_REPORT_PARASITICS placement]
line ""

set first 1
foreach mode $modes {
  foreach corner $corners {
    set key "$mode $corner"
    set trunk {}
    set gates {}
    set spines {}
    array unset late
    array unset early
    array unset registers
    array unset behind
    array unset others
    set sinks {}
    set inferred_gates {}
    set file [open $work/$mode.$corner.tcl]
    while {[gets $file record] >= 0} {
      switch [lindex $record 0] {
        trunk {
          lappend trunk [lrange $record 2 4]
        }
        gate {
          lappend gates [lrange $record 1 end]
        }
        spine {
          lappend spines [lrange $record 1 end]
        }
        trunk_end {
          lassign [lrange $record 1 end] end_net trunk_count gates_found
        }
        enable {
          gate_enable_record $key [lrange $record 1 end]
        }
        inferred {
          lappend inferred_gates [lrange $record 1 end]
        }
        inferred_enable {
          lappend inferred_enables($key) [lrange $record 1 end]
        }
        read {
          lappend read_records($key) [lrange $record 1 end]
        }
        sink {
          lassign [lrange $record 1 end] clock group kind name at_late at_early inferred
          lappend late($clock,$group) $at_late
          lappend early($clock,$group) $at_early
          lappend late($clock) $at_late
          lappend early($clock) $at_early
          lappend sinks [list $clock $group $kind $name $at_late $at_early]
          if {$kind eq "register"} {
            lappend registers($clock,$group) $name
            if {$inferred ne ""} {
              lappend behind($inferred) $at_late
            } elseif {$clock eq "clk_dsp"} {
              lappend others($group) $at_late
            }
          }
        }
        default {
          fail "$key: record '$record' is not understood"
        }
      }
    }
    close $file

    # structure, the same in every session
    foreach clock {clk_dsp clk_rec clk_fe clk_reg} {
      if {![info exists late($clock)]} {
        fail "$key: $clock has no sinks"
      }
    }
    set gate_regions [lsort [lmap gate $gates { lindex $gate 0 }]]
    check [expr {$gate_regions eq [lsort $regional_gates]}] \
      "$key: the trunk ends at gates [list $gate_regions], not at the three regional gates"
    set gated 0
    set total 0
    foreach group {u_cg_filter u_cg_update u_cg_equalizer ungated} {
      if {[info exists registers(clk_dsp,$group)]} {
        incr total [llength $registers(clk_dsp,$group)]
        if {$group ne "ungated"} {
          incr gated [llength $registers(clk_dsp,$group)]
        }
      }
    }
    foreach name [array names registers clk_dsp,other:*] {
      incr total [llength $registers($name)]
    }
    if {$total == 0} {
      fail "$key: clk_dsp has no registers"
    }
    set share [expr {double($gated) / $total}]
    if {$first} {
      line "clk_dsp: %d registers, %d behind a regional gate (%.1f %%), %d macro clock pins; trunk of %d cells" \
        $total $gated [expr {100 * $share}] \
        [llength [lsearch -all -index 2 [lsearch -all -inline -index 0 $sinks clk_dsp] macro]] $trunk_count
      if {[llength $inferred_gates] == 0} {
        line "clk_dsp: no inferred clock gates"
      } else {
        line "clk_dsp: %d inferred clock gates, with %d registers" \
          [llength $inferred_gates] [llength [concat {*}[lmap name [array names behind] { set behind($name) }]]]
      }
      line "clk_rec: %d registers in the west half and %d in the east, %s" \
        [llength $registers(clk_rec,west)] [llength $registers(clk_rec,east)] \
        [expr {[info exists late(clk_rec,forwarded)] ? "rec_clk_out forwarded" : "no forwarded clock"}]
      check [expr {$share >= $gated_share_limit}] \
        [format "gated share %.1f %% under %.0f %%" [expr {100 * $share}] [expr {100 * $gated_share_limit}]]
      check [info exists late(clk_rec,forwarded)] "clk_rec does not reach rec_clk_out"
      line ""
      line "%-12s %-16s %-16s %-12s %-16s %-16s %-12s" mode/corner "dsp insertion" "dsp skew" \
        "gate spread" "rec insertion" "rec skew" "fwd - east"
      set first 0
    }

    # clk_dsp
    set dsp_insertion [maximum $late(clk_dsp)]
    set dsp_skew [expr {$dsp_insertion - [minimum $late(clk_dsp)]}]
    set dsp_ocv [expr {$dsp_insertion - [minimum $early(clk_dsp)]}]
    set gate_late [lmap gate $gates { lindex $gate 2 }]
    set gate_early [lmap gate $gates { lindex $gate 3 }]
    set gate_spread [expr {max([maximum $gate_late] - [minimum $gate_late], [maximum $gate_early] - [minimum $gate_early])}]
    check [expr {$dsp_insertion <= $dsp_insertion_limit}] \
      [format "%s: clk_dsp insertion %.3f ns over %.1f" $key $dsp_insertion $dsp_insertion_limit]
    check [expr {$dsp_skew <= $dsp_skew_limit}] [format "%s: clk_dsp skew %.3f ns over %.1f" $key $dsp_skew $dsp_skew_limit]
    check [expr {$gate_spread <= $gate_spread_limit}] \
      [format "%s: gate clock pins %.3f ns apart, over %.3f" $key $gate_spread $gate_spread_limit]
    if {$leads_allowed} {
      check [expr {$dsp_insertion <= $planned_insertion}] \
        [format "%s: clk_dsp insertion %.3f ns over the planned %.2f with memory leads" $key $dsp_insertion \
          $planned_insertion]
      check [expr {$dsp_skew <= $planned_skew}] \
        [format "%s: clk_dsp skew %.3f ns over the planned %.2f with memory leads" $key $dsp_skew $planned_skew]
    }
    set detail($key,dsp) [list $dsp_insertion $dsp_skew]

    # inferred gates: their registers within the range of their region's other registers
    set detail($key,inferred) {}
    foreach item $inferred_gates {
      lassign $item gate region at_late at_early
      set own [expr {[info exists behind($gate)] ? $behind($gate) : {}}]
      set rest [expr {[info exists others($region)] ? $others($region) : {}}]
      set row [list $gate $region $at_late [llength $own] "" "" "" ""]
      if {[llength $own] > 0} {
        lset row 4 [minimum $own]
        lset row 5 [maximum $own]
      }
      if {[llength $rest] > 0} {
        lset row 6 [minimum $rest]
        lset row 7 [maximum $rest]
      }
      if {$region ni $regional_gates} {
        check 0 "$key: inferred gate $gate is not behind a regional gate ($region)"
      } elseif {[llength $own] == 0} {
        check 0 "$key: inferred gate $gate clocks no register"
      } elseif {[llength $rest] == 0} {
        check 0 "$key: $region has no registers outside its inferred gates to compare $gate with"
      } else {
        check [expr {[minimum $own] >= [minimum $rest] - $inferred_range_tolerance}] \
          [format "%s: %s registers clocked %.3f ns before the earliest other register of %s" $key $gate \
            [expr {[minimum $rest] - [minimum $own]}] $region]
        check [expr {[maximum $own] <= [maximum $rest] + $inferred_range_tolerance}] \
          [format "%s: %s registers clocked %.3f ns after the latest other register of %s" $key $gate \
            [expr {[maximum $own] - [maximum $rest]}] $region]
      }
      lappend detail($key,inferred) $row
    }

    # clk_rec
    set rec_registers [concat $late(clk_rec,west) $late(clk_rec,east)]
    set rec_insertion [maximum $rec_registers]
    set rec_skew [expr {$rec_insertion - [minimum $rec_registers]}]
    set forward [expr {[lindex $late(clk_rec,forwarded) 0] - [mean $late(clk_rec,east)]}]
    check [expr {$rec_insertion <= $rec_insertion_limit}] \
      [format "%s: clk_rec insertion %.3f ns over %.1f" $key $rec_insertion $rec_insertion_limit]
    check [expr {$rec_skew <= $rec_skew_limit}] [format "%s: clk_rec skew %.3f ns over %.1f" $key $rec_skew $rec_skew_limit]

    line "%-12s %-16s %-16s %-12s %-16s %-16s %-12s" $key [format %.3f $dsp_insertion] \
      [format "%.3f (%.3f)" $dsp_skew $dsp_ocv] [format %.3f $gate_spread] [format %.3f $rec_insertion] \
      [format %.3f $rec_skew] [format %+.3f $forward]

    # details kept for the tables below
    set sinks_of($key) $sinks
    set detail($key,trunk) $trunk
    set detail($key,spines) $spines
    set detail($key,gates) $gates
    foreach group {u_cg_filter u_cg_update u_cg_equalizer ungated} {
      set values {}
      foreach sink [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $sinks clk_dsp] $group] {
        if {[lindex $sink 2] eq "register"} {
          lappend values [lindex $sink 4]
        }
      }
      if {[llength $values] == 0} {
        fail "$key: no registers behind $group"
      }
      set detail($key,$group) [list [llength $values] [minimum $values] [mean $values] [maximum $values]]
      foreach sink [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $sinks clk_dsp] $group] {
        lassign $sink clock region kind name at_late at_early
        if {$kind eq "macro"} {
          set detail($key,macro,$name) [list $group $at_late [expr {$at_late - [mean $values]}]]
          # a read port ahead of its region is a lead, which the memory read checks below judge
          if {$leads_allowed && [string match */A_CLK $name] && $at_late < [minimum $values]} {
            set detail($key,lead,[file dirname $name]) [expr {[minimum $values] - $at_late}]
            continue
          }
          check [expr {$at_late >= [minimum $values]}] \
            [format "%s: %s clocked %.3f ns before the earliest register of %s" $key $name \
              [expr {[minimum $values] - $at_late}] $group]
          check [expr {$at_late <= [maximum $values]}] \
            [format "%s: %s clocked %.3f ns after the latest register of %s" $key $name \
              [expr {$at_late - [maximum $values]}] $group]
        }
      }
    }
    foreach group {west east} {
      set detail($key,rec,$group) [list [llength $late(clk_rec,$group)] [minimum $late(clk_rec,$group)] \
        [mean $late(clk_rec,$group)] [maximum $late(clk_rec,$group)]]
    }
    set detail($key,rec,forwarded) [list 1 {*}[lrepeat 3 [lindex $late(clk_rec,forwarded) 0]]]
    foreach clock {clk_fe clk_reg} {
      set detail($key,$clock) [list [llength $late($clock)] [minimum $late($clock)] [mean $late($clock)] \
        [maximum $late($clock)]]
    }
  }
}

line ""
line "trunk and gates, late arrival at the cell output (gates: clock pin, gated clock)"
set keys {}
foreach mode $modes {
  foreach corner $corners {
    lappend keys "$mode $corner"
  }
}
line "%-34s %s" node [join [lmap key $keys { format %-18s $key }] ""]
set first_key [lindex $keys 0]
foreach item $detail($first_key,trunk) {
  set name [lindex $item 0]
  set row {}
  foreach key $keys {
    set found [lsearch -inline -index 0 $detail($key,trunk) $name]
    lappend row [format %-18.3f [lindex $found 1]]
  }
  line "%-34s %s" $name [join $row ""]
}
foreach gate $detail($first_key,gates) {
  set name [lindex $gate 1]
  set row {}
  foreach key $keys {
    set found [lsearch -inline -index 1 $detail($key,gates) $name]
    lappend row [format %-18s [format "%.3f %.3f" [lindex $found 2] [lindex $found 4]]]
  }
  line "%-34s %s" $name [join $row ""]
}

set spine_regions [lsort -unique [lmap item $detail($first_key,spines) { lindex $item 1 }]]
if {[llength $spine_regions] > 0} {
  line ""
  line "regional spines, late arrival at the cell output: drivers and taps, count and min / max"
  foreach region $spine_regions {
    foreach level {spine tap} {
      set row {}
      foreach key $keys {
        set values {}
        foreach item $detail($key,spines) {
          if {[lindex $item 0] eq $level && [lindex $item 1] eq $region} {
            lappend values [lindex $item 3]
          }
        }
        set count [llength $values]
        lappend row [format %-18s [format "%.3f %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]]
      }
      line "%-34s %s" "$region [expr {$level eq "spine" ? "drivers" : "taps"}] ($count)" [join $row ""]
    }
  }
}

line ""
line "sinks by region: count, late arrival min / mean / max"
foreach group {u_cg_filter u_cg_update u_cg_equalizer ungated rec,west rec,east rec,forwarded clk_fe clk_reg} {
  set row {}
  foreach key $keys {
    lassign $detail($key,$group) count low middle high
    lappend row [format %-24s [format "%.3f %.3f %.3f" $low $middle $high]]
  }
  line "%-18s %6d  %s" [string map {rec, clk_rec_} $group] $count [join $row ""]
}

line ""
line "macro clock pins: region, late arrival and offset from the region's register mean"
foreach name [lsort [lmap item [array names detail "$first_key,macro,*"] { lindex [split $item ,] end }]] {
  set row {}
  foreach key $keys {
    lassign $detail($key,macro,$name) group at offset
    lappend row [format %-18s [format "%.3f %+.3f" $at $offset]]
  }
  line "%-22s %-15s %s" $name $group [join $row ""]
}

# memory read ports: the lead of each A_CLK over its read registers and the read slack against the plan
if {$leads_allowed} {
  set read_keys [lmap key $keys { expr {[lindex $key 0] in $memory_read_modes ? $key : [continue]} }]
  set slow_key "func slow"
  foreach key $read_keys {
    if {![info exists read_records($key)] || [llength $read_records($key)] == 0} {
      fail "$key: no read path figures of the memories"
    }
  }
  set memories [lsort [lmap record $read_records($slow_key) { lindex $record 0 }]]
  foreach key $read_keys {
    if {[lsort [lmap record $read_records($key) { lindex $record 0 }]] ne $memories} {
      fail "$key: read path figures of other memories than at $slow_key"
    }
  }

  # the slack without a lead is taken as that of A_CLK on the capturing register's own leaf net
  foreach key $read_keys {
    foreach record $read_records($key) {
      if {[lindex $record 1] eq "ok"} {
        lassign $record memory status slack launch capture credit skew register leaf
        set on_leaf($key,$memory) [expr {$slack - ($capture - $launch + $credit) + $leaf}]
      }
    }
  }
  foreach memory $memories {
    set base [regsub {\.u_macro$} $memory ""]
    set plan($memory) "may lead"
    if {$base in $memories_without_lead} {
      set plan($memory) "no lead"
      if {[info exists on_leaf($slow_key,$memory)] && $on_leaf($slow_key,$memory) < $memory_lead_margin} {
        set plan($memory) "may lead (short)"
      }
    }
  }

  line ""
  line "memory read ports, modes %s: the settings allow a clock lead at every memory but" \
    [join $memory_read_modes " and "]
  line "%s, whose A_CLK stays inside its region's register range unless its read" \
    [join $memories_without_lead " and "]
  line "slack with A_CLK on the capturing register's leaf net would be under %.2f ns at the slow corner." \
    $memory_lead_margin
  line "Late arrival at A_CLK and at the read registers (min / max), lead of A_CLK over its region's"
  line "earliest register, L (early clock at the capturing register less late clock at A_CLK, after"
  line "common-path credit), the worst read slack, which must not be negative, and that slack on the leaf"
  line "%-18s %-15s %-11s %-7s %-13s %-7s %-7s %-7s %-7s %-16s %s" memory region mode/corner A_CLK \
    "read registers" lead L slack "on leaf" plan register
  foreach mode $memory_read_modes {
    set uncertainties($mode) {}
  }
  foreach memory $memories {
    set base [regsub {\.u_macro$} $memory ""]
    set shown 0
    foreach key $read_keys {
      set record [lsearch -inline -exact -index 0 $read_records($key) $memory]
      set name $memory/A_CLK
      if {![info exists detail($key,macro,$name)]} {
        fail "$key: $name is no clock pin of a clk_dsp region"
      }
      lassign $detail($key,macro,$name) group at offset
      set own {}
      foreach sink $sinks_of($key) {
        lassign $sink clock region kind sink_name at_late
        if {$kind eq "register" && [string first "$base.rdata\[" [string map {\\ ""} $sink_name]] == 0} {
          lappend own $at_late
        }
      }
      set own_range [expr {[llength $own] == 0 ? "-" : [format "%.3f %.3f" [minimum $own] [maximum $own]]}]
      check [expr {[llength $own] > 0}] "$key: $memory has no read registers named $base.rdata\[...\]"
      set lead [expr {[info exists detail($key,lead,$memory)] ? $detail($key,lead,$memory) : ""}]
      set label [expr {$shown ? [list "" ""] : [list $base $group]}]
      set shown 1
      if {[lindex $record 1] ne "ok"} {
        line "%-18s %-15s %-11s %-7.3f %-13s %-7s %-7s %-7s %-7s %-16s %s" {*}$label $key $at $own_range \
          [signed $lead] - "not timed" - $plan($memory) -
        check 0 "$key: $memory read path not timed: [lindex $record 2]"
        continue
      }
      lassign [lrange $record 2 end] slack launch capture credit skew register
      set clock_term [expr {$capture - $launch + $credit}]
      lappend uncertainties([lindex $key 0]) [expr {$clock_term + $skew}]
      line "%-18s %-15s %-11s %-7.3f %-13s %-7s %-7s %-7s %-7s %-16s %s" {*}$label $key $at $own_range \
        [signed $lead] [format %+.3f $clock_term] [format %+.3f $slack] [format %+.3f $on_leaf($key,$memory)] \
        $plan($memory) [string map {\\ ""} $register]
      check [expr {$slack >= 0.0}] [format "%s: %s read slack %.3f ns" $key $base $slack]
    }
  }

  # a lead where the plan gives none, at any mode and corner
  foreach key $keys {
    foreach memory $memories {
      if {[info exists detail($key,lead,$memory)] && $plan($memory) eq "no lead"} {
        set reason "no read slack at $slow_key"
        if {[info exists on_leaf($slow_key,$memory)]} {
          set reason [format "%.3f ns of read slack on its leaf at %s" $on_leaf($slow_key,$memory) $slow_key]
        }
        check 0 [format "%s: %s/A_CLK leads its region's earliest register by %.3f ns, where the plan gives no lead (%s)" \
          $key $memory $detail($key,lead,$memory) $reason]
      }
    }
  }

  # L is taken from the clock arrivals; the timer's clk_skew of the same path, launch less capture
  # after credit, plus L is then the mode's setup uncertainty, the same on every path
  set sums {}
  foreach mode $memory_read_modes {
    if {[llength $uncertainties($mode)] == 0} {
      continue
    }
    set low [minimum $uncertainties($mode)]
    set high [maximum $uncertainties($mode)]
    lappend sums [expr {$high - $low > 0.0005 ? [format "%s %.3f to %.3f" $mode $low $high] : [format "%s %.3f" $mode $low]}]
    check [expr {$high - $low <= 0.002}] \
      [format "%s: L and the timer's clk_skew add up to %.3f to %.3f ns, not to one setup uncertainty" $mode $low $high]
  }
  line "L and the timer's clk_skew of each path add up to the setup uncertainty: %s ns" [join $sums ", "]

  line ""
  line "memory leads by mode and corner: clk_dsp insertion and skew, SRAM clock pins included, against the"
  line "planned %.2f ns and %.2f ns, read ports ahead of their region, and the smallest read slack" \
    $planned_insertion $planned_skew
  line "%-12s %-10s %-8s %-6s %s" mode/corner insertion skew leads "read slack"
  foreach key $keys {
    lassign $detail($key,dsp) insertion skew
    set leads [llength [array names detail "$key,lead,*"]]
    set worst ""
    if {[lindex $key 0] in $memory_read_modes} {
      foreach record $read_records($key) {
        if {[lindex $record 1] eq "ok" && ($worst eq "" || [lindex $record 2] < $worst)} {
          set worst [lindex $record 2]
        }
      }
    }
    line "%-12s %-10.3f %-8.3f %-6d %s" $key $insertion $skew $leads [signed $worst]
  }
}

gate_enable_report $keys

# inferred gates, one row for each mode whose enables are timed
set inferred_names [lsort -dictionary [lmap item $detail($first_key,inferred) { lindex $item 0 }]]
if {[llength $inferred_names] > 0} {
  line ""
  line "inferred clock gates: late arrival at the clock pin, at the gate's own registers and at the region's"
  line "other registers (min / max), which the own registers may leave by %.3f ns at most; enable slack at" \
    $inferred_range_tolerance
  line "the GATE pin against the gate's clock pin"
  line "%-42s %-15s %4s  %-11s %-7s %-13s %-13s %-7s %s" gate region regs mode/corner clock registers \
    others setup hold
  foreach key $keys {
    set worst($key,setup) ""
    set worst($key,hold) ""
  }
  foreach name $inferred_names {
    set shown 0
    foreach key $keys {
      if {[lindex $key 0] ni $gate_enable_modes} {
        continue
      }
      set item [lsearch -inline -exact -index 0 $detail($key,inferred) $name]
      if {[llength $item] == 0} {
        check 0 "$key: no figures of inferred gate $name"
        continue
      }
      lassign $item gate region at count own_low own_high rest_low rest_high
      set slacks {}
      foreach check {setup hold} {
        set records {}
        if {[info exists inferred_enables($key)]} {
          set records [lsearch -all -inline -exact -index 1 \
            [lsearch -all -inline -exact -index 0 $inferred_enables($key) $name] $check]
        }
        if {[llength $records] != 1} {
          lappend slacks "no figures"
          check 0 "$key: $name enable $check has [llength $records] records, not one"
          continue
        }
        set record [lindex $records 0]
        if {[lindex $record 2] ne "ok"} {
          lappend slacks "not timed"
          check 0 "$key: $name enable $check not timed: [lindex $record 3]"
          continue
        }
        set slack [lindex $record end]
        lappend slacks [format %+.3f $slack]
        if {$worst($key,$check) eq "" || $slack < $worst($key,$check)} {
          set worst($key,$check) $slack
        }
        check [expr {$slack >= 0.0}] [format "%s: %s enable %s slack %.3f ns" $key $name $check $slack]
      }
      set own_range [expr {$own_low eq "" ? "-" : [format "%.3f %.3f" $own_low $own_high]}]
      set rest_range [expr {$rest_low eq "" ? "-" : [format "%.3f %.3f" $rest_low $rest_high]}]
      set label [expr {$shown ? [list "" "" ""] : [list $name $region $count]}]
      line "%-42s %-15s %4s  %-11s %-7.3f %-13s %-13s %-7s %s" {*}$label $key $at $own_range $rest_range \
        {*}$slacks
      set shown 1
    }
  }

  line ""
  line "inferred clock gates by mode and corner: clk_dsp insertion and its margin to the planned %.2f ns" \
    $planned_insertion
  line "(a figure, not a check), skew, gates whose registers leave the region's range, the smallest margin"
  line "of any gate's registers inside that range, and the worst enable slack"
  line "%-12s %-10s %-12s %-7s %-6s %-8s %-13s %-8s %s" mode/corner insertion "plan margin" skew gates outside \
    "range margin" setup hold
  foreach key $keys {
    lassign $detail($key,dsp) insertion skew
    set outside 0
    set margins {}
    foreach item $detail($key,inferred) {
      lassign $item gate region at count own_low own_high rest_low rest_high
      if {$region ni $regional_gates || $own_low eq "" || $rest_low eq ""} {
        incr outside
        continue
      }
      set margin [expr {min($own_low - $rest_low, $rest_high - $own_high)}]
      lappend margins $margin
      if {$margin < -$inferred_range_tolerance} {
        incr outside
      }
    }
    set margin_text [signed [expr {[llength $margins] == 0 ? "" : [minimum $margins]}]]
    line "%-12s %-10.3f %-12s %-7.3f %-6d %-8d %-13s %-8s %s" $key $insertion \
      [format %+.3f [expr {$planned_insertion - $insertion}]] $skew [llength $detail($key,inferred)] $outside \
      $margin_text [signed $worst($key,setup)] [signed $worst($key,hold)]
  }
}

line ""
if {[llength $failures] == 0} {
  line "result: PASS"
} else {
  line "result: FAIL"
  foreach failure $failures {
    line "  %s" $failure
  }
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
