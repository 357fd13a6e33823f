source flow/settings.tcl

set helper /opt/signoff/sdc.tcl
# The helper picks its register at each corner, the hand-off constraints one for both corners, so a
# port slack can move by the gap between the two registers' arrivals (under 1 ps on release 1.0).
# 2 ps allows for that and still lies far below the 0.1 ns steps of the budgets.
set tolerance_ns 0.002

proc read_text {file} {
  set source [open $file]
  set text [read $source]
  close $source
  return $text
}

proc write_text {file text} {
  set output [open $file.next w]
  puts -nonewline $output $text
  close $output
  file rename -force $file.next $file
}

# The constraints of the flow take their port budgets from the sign-off helper, which counts them
# from the mean clock arrival once the tree is built. The rewritten text sources nothing. With form
# edge a budget counts from its clock's edge, as before the tree; with form resolved it counts from
# the clock pin that the table budget_clock names, and the clocks are always propagated.
proc rewrite {text form {table ""}} {
  set propagated {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*set_propagated_clock \[all_clocks\]\n\}}
  set built "# the routed layout's clock trees are built\nset_propagated_clock \[all_clocks\]"
  if {[regsub -all $propagated $text $built text] != 1} {
    error "the constraints do not propagate the clocks under ::clock_tree_built exactly once"
  }
  set source "(?n)^source [string map {. \\.} $::helper]\[ \t\]*\n"
  set replacement [expr {$form eq "edge" ? "" : [string map {\\ \\\\ & \\&} $table]}]
  if {[regsub -all $source $text $replacement text] != 1} {
    error "the constraints do not source $::helper exactly once"
  }
  set call {\[at_mean_arrival ([^\]\s]+)\]}
  set budget [expr {$form eq "edge" ? {[list -clock \1]} : {$budget_clock(\1)}}]
  if {[regsub -all $call $text $budget text] == 0} {
    error "the constraints take no budget from at_mean_arrival"
  }
  if {[regexp -line {.*(at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/signoff).*} $text line]} {
    error "unresolved line in the constraints: [string trim $line]"
  }
  return $text
}

proc read_layout {corner} {
  read_liberty $::cell_lib($corner)
  foreach master $::sram_masters {
    read_liberty $::sram_dir/lib/${master}_$::sram_corner($corner).lib
  }
  if {[info exists ::env(HANDOFF_DEF)]} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters {
      read_lef $::sram_dir/lef/$master.lef
    }
    read_def $::env(HANDOFF_DEF)
  } else {
    # the physical netlist joins VDD and VSS on every cell, and the Liberty has no such pins
    suppress_msg 201
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::design
  }
}

# Register clock arrivals at one corner: the early and late arrival of the active edge at each
# register clock pin. Memories and cells that drive a clock are no sinks of the tree, so they are
# left out.
proc measure_role {} {
  set corner $::env(HANDOFF_CORNER)
  read_layout $corner
  set constraints $::env(HANDOFF_OUT).sdc
  write_text $constraints [rewrite [read_text $::env(HANDOFF_SOURCE)] edge]

  # the wires, the constraints and the wires again, since a load set after the wires is timed wrongly
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $constraints
  read_spef $::env(HANDOFF_SPEF)

  foreach {kind registers} [list "falling-edge" [all_registers -fall_clock [all_clocks]] \
    "level-sensitive" [all_registers -level_sensitive]] {
    if {[llength $registers]} {
      error "[llength $registers] $kind registers, whose arrival this script does not resolve"
    }
  }

  set blocks {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }

  set output [open $::env(HANDOFF_OUT).next w]
  puts $output "corner $corner"
  foreach clock [all_clocks] {
    puts $output "clock [get_name $clock]"
  }
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set instance [$pin instance]
    if {[get_property $instance ref_name] in $blocks} {
      continue
    }
    set drives_clock 0
    foreach output_pin [get_pins -of_objects $instance -filter "direction == output"] {
      if {[get_property $output_pin is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] has [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    puts $output [format "register %s %.6f %.6f %s" [get_name $clock] $early $late [get_full_name $pin]]
  }
  close $output
  file rename -force $::env(HANDOFF_OUT).next $::env(HANDOFF_OUT)
}

# The hand-off constraints of a mode from its arrivals at both corners. Each clock's budgets count
# from the register whose arrival, midway between early and late, lies nearest the mean over the
# clock's registers at both corners; of equals, the first by name.
proc write_role {} {
  set corners {}
  set clocks {}
  foreach file $::env(HANDOFF_ARRIVALS) {
    set corner ""
    set source [open $file]
    while {[gets $source line] >= 0} {
      if {[regexp {^corner (\S+)$} $line -> corner]} {
        lappend corners $corner
      } elseif {[regexp {^clock (\S+)$} $line -> clock]} {
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
      } elseif {[regexp {^register (\S+) (-?[0-9.]+) (-?[0-9.]+) (\S+)$} $line -> clock early late pin]} {
        dict set arrival $clock $pin $corner [list $early $late]
      } else {
        error "$file: unread line '$line'"
      }
    }
    close $source
    if {$corner eq ""} {
      error "$file names no corner"
    }
  }

  set table "# port budgets\n"
  append table "# A budget counts from the clock pin of one register of its clock, the one whose arrival lies nearest\n"
  append table "# the mean arrival over the clock's registers at both corners. Arrivals are taken midway between early\n"
  append table "# and late, with the memories left out. A clock that reaches no register counts from its own edge.\n"
  foreach clock [lsort $clocks] {
    if {![info exists arrival] || ![dict exists $arrival $clock]} {
      append table "set budget_clock($clock) \[list -clock $clock\]\n"
      continue
    }
    set pins [dict get $arrival $clock]
    set means {}
    foreach corner $corners {
      set sum 0.0
      dict for {pin times} $pins {
        if {![dict exists $times $corner]} {
          error "$pin has no arrival at the $corner corner"
        }
        lassign [dict get $times $corner] early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
      }
      dict set means $corner [expr {$sum / [dict size $pins]}]
    }
    set best ""
    foreach pin [lsort [dict keys $pins]] {
      set off 0.0
      foreach corner $corners {
        lassign [dict get $pins $pin $corner] early late
        set off [expr {max($off, abs(($early + $late) / 2.0 - [dict get $means $corner]))}]
      }
      if {$best eq "" || $off < $best_off} {
        set best $pin
        set best_off $off
      }
    }
    set mean_figures {}
    set register_figures {}
    foreach corner $corners {
      lassign [dict get $pins $best $corner] early late
      lappend mean_figures [format "%.3f ns %s" [dict get $means $corner] $corner]
      lappend register_figures [format "%.3f to %.3f" $early $late]
    }
    append table "# $clock: mean of [dict size $pins] registers [join $mean_figures {, }];"
    append table " this one [join $register_figures { and }] ns\n"
    append table "set budget_clock($clock) \[list -clock $clock -reference_pin \[get_pins {$best}\]\]\n"
  }

  set layout $::env(HANDOFF_LAYOUT)
  set sum [lindex [exec sha256sum $layout] 0]
  set opening "# generated by make views with scripts/handoff_sdc.tcl from $::env(HANDOFF_SOURCE), with the port\n"
  append opening "# budgets resolved on the routed layout $layout,\n# sha256 $sum\n"
  write_text $::env(HANDOFF_OUT) $opening[rewrite [read_text $::env(HANDOFF_SOURCE)] resolved $table]
}

# worst setup and hold slack of the paths from each input and to each output, but the clocks
proc slacks_role {} {
  set corner $::env(HANDOFF_CORNER)
  set constraints $::env(HANDOFF_SDC)
  set with_helper [expr {$::env(HANDOFF_KIND) eq "helper"}]
  if {!$with_helper && [regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} [read_text $constraints]]} {
    error "$constraints refers to the sign-off installation"
  }
  read_layout $corner

  read_spef $::env(HANDOFF_SPEF)
  if {$with_helper} {
    set ::clock_tree_built 1
  }
  read_sdc $constraints
  read_spef $::env(HANDOFF_SPEF)
  if {!$with_helper && [llength [info commands *mean*arrival*]]} {
    error "the session has the helper's commands: [info commands *mean*arrival*]"
  }

  # the registers that the helper picks, for the report
  set output [open $::env(HANDOFF_OUT).next w]
  if {$with_helper} {
    foreach clock [all_clocks] {
      set options [at_mean_arrival [get_name $clock]]
      set at [lsearch -exact $options -reference_pin]
      set pin [expr {$at < 0 ? "none" : [get_full_name [lindex $options $at+1]]}]
      puts $output "reference [get_name $clock] $pin"
    }
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {side delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $output [format "slack %s %s %s" $name $side [expr {$worst eq "" ? "none" : [format %.4f $worst]}]]
    }
  }
  close $output
  file rename -force $::env(HANDOFF_OUT).next $::env(HANDOFF_OUT)
}

proc read_slacks {file} {
  set table {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
      dict set table reference $clock $pin
    } elseif {[regexp {^slack (\S+) (setup|hold) (-?[0-9.]+|none)$} $line -> port side slack]} {
      dict set table slack $port $side $slack
    } else {
      error "$file: unread line '$line'"
    }
  }
  close $source
  if {![dict exists $table slack]} {
    error "$file holds no port slack"
  }
  return $table
}

# a port must be timed with both constraints or with neither, and its slacks must agree within the
# tolerance; the worst of each bus is listed
proc compare_role {} {
  set helper [read_slacks $::env(HANDOFF_HELPER)]
  set handoff [read_slacks $::env(HANDOFF_HANDOFF)]
  set label $::env(HANDOFF_LABEL)
  set references {}
  foreach {-> clock pin} [regexp -all -inline {set budget_clock\((\S+)\) \[list -clock \S+ -reference_pin \[get_pins \{([^\}]+)\}\]\]} \
    [read_text $::env(HANDOFF_SDC)]] {
    dict set references $clock $pin
  }
  dict for {clock pin} [dict get $helper reference] {
    set given [expr {[dict exists $references $clock] ? [dict get $references $clock] : "none"}]
    puts [format "%-11s reference %-11s %s" $label $clock [expr {$given eq $pin ? "same register, $pin" : "helper $pin, hand-off $given"}]]
  }

  set failures {}
  set compared 0
  set largest 0.0
  set buses {}
  dict for {port sides} [dict get $helper slack] {
    foreach side {setup hold} {
      set with_helper [dict get $sides $side]
      if {![dict exists $handoff slack $port $side]} {
        lappend failures $port $side "not timed with the hand-off constraints"
        continue
      }
      set alone [dict get $handoff slack $port $side]
      if {$with_helper eq "none" && $alone eq "none"} {
        continue
      }
      if {"none" in [list $with_helper $alone]} {
        lappend failures $port $side "timed on one side only, $with_helper against $alone"
        continue
      }
      incr compared
      set difference [expr {($alone - $with_helper) * 1000.0}]
      set largest [expr {max($largest, abs($difference))}]
      if {abs($difference) > $::tolerance_ns * 1000.0 + 1e-6} {
        lappend failures $port $side [format "differs by %.1f ps" $difference]
      }
      set bus [regsub {\[\d+\]$} $port {}]
      if {![dict exists $buses $bus $side] || $with_helper < [lindex [dict get $buses $bus $side] 0]} {
        dict set buses $bus $side [list $with_helper $alone]
      }
    }
  }
  dict for {port sides} [dict get $handoff slack] {
    if {![dict exists $helper slack $port] && [lsort -unique [dict values $sides]] ne "none"} {
      lappend failures $port [join [dict keys $sides] ,] "timed with the hand-off constraints only"
    }
  }

  puts [format "%-11s %-11s %-6s %10s %10s %8s" mode_corner port check helper_ns handoff_ns diff_ps]
  foreach bus [lsort [dict keys $buses]] {
    dict for {side pair} [dict get $buses $bus] {
      lassign $pair with_helper alone
      puts [format "%-11s %-11s %-6s %10.4f %10.4f %8.1f" $label $bus $side $with_helper $alone \
        [expr {($alone - $with_helper) * 1000.0}]]
    }
  }
  foreach {port side reason} $failures {
    puts "$label FAIL $port $side ($reason)"
  }
  if {$compared == 0 || [llength $failures]} {
    puts "handoff_sdc: $label: [expr {[llength $failures] / 3}] port checks failed of $compared"
    exit 1
  }
  puts [format "handoff_sdc: %s: %d port checks agree, largest difference %.1f ps, tolerance %.1f ps" \
    $label $compared $largest [expr {$::tolerance_ns * 1000.0}]]
}

# roles: measure reads the register arrivals at one corner (openroad), write makes the hand-off
# constraints of a mode (tclsh), slacks times the port paths with either constraints (openroad or
# sta), compare reads two slack tables (tclsh)
if {[catch {${::env(HANDOFF_ROLE)}_role} message]} {
  puts "handoff_sdc: $message"
  exit 1
}
