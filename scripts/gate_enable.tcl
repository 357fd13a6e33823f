set gate_enable_modes {func}

# the enable path of each regional gate, as records {enable region gate check ok register launch capture slack}
# or {enable region gate check none reason}; the gate's GATE pin carries the latch's setup and hold
# against the gate's clock pin, which the timer reports as a clock gating check
proc gate_enable_measure {out mode} {
  if {$mode ni $::gate_enable_modes} {
    return
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend cells $inst
    }
  }
  foreach region $::regional_gates {
    set found [lmap inst $cells { expr {[region_of [$inst getName]] eq $region ? $inst : [continue]} }]
    set pin ""
    if {[llength $found] == 1} {
      set gate [[lindex $found 0] getName]
      set pin [sta::find_pin $gate/GATE]
    } else {
      set gate -
    }
    foreach {check delay} {setup max hold min} {
      if {[llength $found] != 1} {
        puts $out [list enable $region $gate $check none "[llength $found] clock gate cells"]
      } elseif {$pin eq "" || $pin eq "NULL"} {
        puts $out [list enable $region $gate $check none "no GATE pin"]
      } else {
        puts $out [list enable $region {*}[gate_enable_path $gate $pin $check $delay]]
      }
    }
  }
}

# the enable path of each inferred gate, as records {inferred_enable gate check ok register launch capture
# slack} or {inferred_enable gate check none reason}, timed like those of the regional gates
proc inferred_enable_measure {out mode gates} {
  if {$mode ni $::gate_enable_modes} {
    return
  }
  foreach gate $gates {
    set pin [sta::find_pin $gate/GATE]
    foreach {check delay} {setup max hold min} {
      if {$pin eq "" || $pin eq "NULL"} {
        puts $out [list inferred_enable $gate $check none "no GATE pin"]
      } else {
        puts $out [list inferred_enable {*}[gate_enable_path $gate $pin $check $delay]]
      }
    }
  }
}

proc gate_enable_path {gate pin check delay} {
  # path ends live only until the next timing query, so their figures are copied out first
  set worst {}
  foreach path_end [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set slack [get_property $path_end slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set start_clock [get_property $path_end startpoint_clock]
      set end_clock [get_property $path_end endpoint_clock]
      set worst [list $slack [get_property $path_end startpoint] \
        [expr {$start_clock in {"" NULL} ? "none" : [get_property $start_clock name]}] \
        [expr {$end_clock in {"" NULL} ? "none" : [get_property $end_clock name]}] \
        [sta::time_sta_ui [$path_end target_clk_delay]]]
    }
  }
  if {[llength $worst] == 0} {
    return [list $gate $check none "no constrained $check path"]
  }
  lassign $worst slack start start_clock end_clock capture
  if {$start_clock ne "clk_dsp" || $end_clock ne "clk_dsp"} {
    return [list $gate $check none "path from [get_full_name $start] on $start_clock to $end_clock"]
  }

  # launch: the clock at the starting register's clock pin, late for setup and early for hold
  set inst NULL
  if {![$start is_top_level_port]} {
    set inst [sta::sta_to_db_inst [$start instance]]
  }
  if {$inst eq "NULL" || ![is_register $inst]} {
    return [list $gate $check none "path starts at [get_full_name $start], no register"]
  }
  set register [$inst getName]
  set launch [get_property [sta::find_pin $register/CLK] arrival_${delay}_rise]
  if {![string is double -strict $launch] || ![string is double -strict $capture]} {
    return [list $gate $check none "no clock arrival at $register or $gate"]
  }
  return [list $gate $check ok $register $launch $capture $slack]
}

# report side: records of each session by mode and corner
array set gate_enable_records {}

proc gate_enable_record {key record} {
  lappend ::gate_enable_records($key) $record
}

proc gate_enable_report {keys} {
  line ""
  line "gate enable paths: enable register to the gate's GATE pin, clock arrival at the register (launch)"
  line "and at the gate's clock pin (capture), slack; setup late launch and early capture, hold the reverse"
  line "%-16s %-12s %-26s %-26s %s" gate mode/corner "setup launch capture slack" "hold launch capture slack" \
    register
  foreach region $::regional_gates {
    foreach key $keys {
      if {[lindex $key 0] ni $::gate_enable_modes} {
        continue
      }
      set row {}
      set register -
      foreach check {setup hold} {
        set records {}
        if {[info exists ::gate_enable_records($key)]} {
          set records [lsearch -all -inline -exact -index 2 \
            [lsearch -all -inline -exact -index 0 $::gate_enable_records($key) $region] $check]
        }
        if {[llength $records] != 1} {
          lappend row [format %-26s "no figures"]
          check 0 "$key: $region enable $check has [llength $records] records, not one"
          continue
        }
        set record [lindex $records 0]
        if {[lindex $record 3] ne "ok"} {
          lappend row [format %-26s "not timed"]
          check 0 "$key: $region enable $check not timed: [lindex $record 4]"
          continue
        }
        lassign [lrange $record 4 end] register launch capture slack
        lappend row [format %-26s [format "%.3f %.3f %+.3f" $launch $capture $slack]]
        check [expr {$slack >= 0.0}] [format "%s: %s enable %s slack %.3f ns" $key $region $check $slack]
      }
      line "%-16s %-12s %s %s" $region $key [join $row " "] $register
    }
  }
}
