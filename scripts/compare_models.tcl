source flow/settings.tcl

set port_groups {
  fe_in    in  {fe_valid fe_data[*]}
  sym_in   in  {sym_ready}
  sym_out  out {sym_valid sym_data[*]}
  reg_in   in  {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg_out  out {reg_ack reg_rdata[*]}
  rec_in   in  {rec_in[*]}
  rec_out  out {rec_out[*]}
  scan_in  in  {scan_in[*]}
  scan_out out {scan_out[*]}
}
set sides {setup max hold min}
set tolerance_ns 0.010

# groups that may have no timed path in a mode: from release 1.1 an AND with scan_en holds scan_out
# at 0 in func, where scan_en is 0 by case analysis
set constant_groups {func {scan_out}}

# worst slack of each group and side, in ns, and the number of timed endpoints
proc write_slacks {output {kind slack}} {
  foreach {group direction patterns} $::port_groups {
    set ports [get_ports $patterns]
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {side delay} $::sides {
      set ends [find_timing_paths $option $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        puts $output "$kind $group $side none 0"
      } else {
        puts $output [format "%s %s %s %.4f %d" $kind $group $side $worst [llength $ends]]
      }
    }
  }
}

proc flat_role {} {
  set corner $::env(COMPARE_CORNER)
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  read_liberty $::cell_lib($corner)
  foreach master $::sram_masters {
    read_liberty $::sram_dir/lib/${master}_$::sram_corner($corner).lib
  }
  read_def $::env(COMPARE_DEF)

  # as for the model: the wires, the constraints at the mean clock arrival, and the wires again
  set ::clock_tree_built 1
  read_spef $::env(COMPARE_SPEF)
  read_sdc $::env(COMPARE_SDC)
  read_spef $::env(COMPARE_SPEF)

  # the register that each clock's port budgets count from, with its late and early arrival
  set output [open $::env(COMPARE_OUT).next w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set options [at_mean_arrival $clock]
    set at [lsearch -exact $options -reference_pin]
    if {$at < 0} {
      puts $output "reference $clock 0.0000 0.0000"
    } else {
      set pin [lindex $options $at+1]
      puts $output [format "reference %s %.4f %.4f" $clock [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]]
    }
    puts $output [format "mean %s %.4f" $clock [mean_clock_arrival $clock]]
  }
  write_slacks $output

  # A model is one cell, so it can't credit the clock path that a launch and a capture share inside
  # the block, as rec_out and rec_clk_out share the clk_rec trunk. The model is held to flat timing
  # without that credit, and the credit is reported beside.
  set ::sta_crpr_enabled 0
  write_slacks $output slack_without_crpr
  close $output
  file rename -force $::env(COMPARE_OUT).next $::env(COMPARE_OUT)
}

# a top with the block's ports, read from the netlist, and the block as one cell
proc write_wrapper {netlist file} {
  set source [open $netlist]
  set declarations {}
  set names {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;\s*$} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && [string trim $line] ne ""} {
      break
    }
  }
  close $source
  if {![llength $names]} {
    error "compare_models: no port declarations in $netlist"
  }
  set output [open $file w]
  puts $output "module $::design\_wrapper ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  $::design block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $output "endmodule"
  close $output
}

proc read_table {file} {
  set table {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^reference (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> clock late early]} {
      dict set table reference $clock [list $late $early]
    } elseif {[regexp {^mean (\S+) (-?[0-9.]+)$} $line -> clock mean]} {
      dict set table mean $clock $mean
    } elseif {[regexp {^(slack|slack_without_crpr) (\S+) (setup|hold) (-?[0-9.]+|none) (\d+)$} $line -> kind group side slack count]} {
      dict set table $kind $group $side [list $slack $count]
    } else {
      error "compare_models: $file: unread line '$line'"
    }
  }
  close $source
  return $table
}

# The model carries no register clock pins, so a budget that the constraints count from the mean
# clock arrival is moved by the arrival of the same reference register on the flat layout: its late
# arrival for -max and its early arrival for -min, as a reference pin gives them.
proc shifted_delay {command references arguments} {
  set clock ""
  set side ""
  set positional {}
  set options {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
        lappend options -clock $clock
      }
      -reference_pin {
        # the timer takes the model's clock pins for register pins; with no wires in the wrapper
        # they see the clock at the port's own time, so the reference adds nothing
        set pin [lindex $arguments [incr index]]
        if {[get_full_name [$pin instance]] ne "block"} {
          error "compare_models: $command refers to [get_full_name $pin], not to a pin of the block"
        }
      }
      -max - -min {
        set side $word
        lappend options $word
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {$clock eq "" || $side eq "" || [llength $positional] != 2} {
    error "compare_models: $command $arguments is not of the form -clock C -max|-min DELAY PORTS"
  }
  lassign $positional delay ports
  lassign [dict get $references $clock] late early
  set reference [expr {$side eq "-max" ? $late : $early}]
  if {$command eq "set_input_delay"} {
    set delay [expr {$delay + $reference}]
  } else {
    set delay [expr {$delay - $reference}]
  }
  ::compare_models::$command {*}$options $delay $ports
}

proc model_role {} {
  set references [dict get [read_table $::env(COMPARE_FLAT)] reference]
  write_wrapper $::env(COMPARE_NETLIST) $::env(COMPARE_WRAPPER)
  read_liberty $::env(COMPARE_LIB)
  read_verilog $::env(COMPARE_WRAPPER)
  link_design ${::design}_wrapper
  if {[llength [get_cells -hierarchical *]] != 1 || [get_property [get_cells block] ref_name] ne $::design} {
    error "compare_models: the wrapper's block did not link to the model's cell"
  }

  namespace eval ::compare_models {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::compare_models::$command
    proc ::$command {args} "shifted_delay $command [list $references] \$args"
  }
  set ::clock_tree_built 1
  read_sdc $::env(COMPARE_SDC)

  set output [open $::env(COMPARE_OUT).next w]
  write_slacks $output
  close $output
  file rename -force $::env(COMPARE_OUT).next $::env(COMPARE_OUT)
}

proc table_slack {table kind group side} {
  if {[dict exists $table $kind $group $side]} {
    return [lindex [dict get $table $kind $group $side] 0]
  }
  return none
}

proc compare_role {} {
  set flat [read_table $::env(COMPARE_FLAT)]
  set model [read_table $::env(COMPARE_MODEL)]
  set label $::env(COMPARE_LABEL)
  set limit [expr {round($::tolerance_ns * 1000)}]
  set failures 0
  puts [format "%-11s %-9s %-6s %9s %8s %9s %8s" view group check flat_ns crpr_ps model_ns diff_ps]
  foreach {group direction patterns} $::port_groups {
    foreach {side delay} $::sides {
      set signed [table_slack $flat slack $group $side]
      set unshared [table_slack $flat slack_without_crpr $group $side]
      set modelled [table_slack $model slack $group $side]
      set mode [lindex [split $label _] 0]
      if {$signed eq "none" && $unshared eq "none" && $modelled eq "none" &&
          [dict exists $::constant_groups $mode] && $group in [dict get $::constant_groups $mode]} {
        puts [format "%-11s %-9s %-6s %9s %8s %9s %8s  held constant, no timed path in either" $label $group $side \
          none - none -]
        continue
      }
      if {"none" in [list $signed $unshared $modelled]} {
        puts [format "%-11s %-9s %-6s %9s %8s %9s %8s  FAIL: no timed path" $label $group $side $signed - $modelled -]
        incr failures
        continue
      }
      set difference [expr {($modelled - $unshared) * 1000.0}]
      set verdict ""
      if {abs($difference) > $limit + 1e-6} {
        set verdict "  FAIL: differs by more than $limit ps"
        incr failures
      }
      puts [format "%-11s %-9s %-6s %9.4f %8.1f %9.4f %8.1f%s" $label $group $side $signed \
        [expr {($signed - $unshared) * 1000.0}] $modelled $difference $verdict]
    }
  }
  if {[dict exists $flat mean]} {
    puts "$label mean clock arrival at the registers (ns): [dict get $flat mean]"
  }
  if {$failures} {
    puts "compare_models: $label: port group checks failed: $failures"
    exit 1
  }
  puts "compare_models: $label: every port group within $limit ps"
}

# roles: flat times the routed layout (OpenROAD), model times the model in a wrapper (OpenSTA), compare
# reads both tables (tclsh) and fails where a group differs by more than the tolerance
if {[catch {${::env(COMPARE_ROLE)}_role} message]} {
  puts "compare_models: $message"
  exit 1
}
