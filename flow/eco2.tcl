source [file dirname [info script]]/setup.tcl

# the routed 1.1 layout as released
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(ECO2_START_DEF)
set block [ord::get_db_block]
start_summary eco2

# nets whose pins change, with the cells that drive or load them before and after
set changed {}
proc mark {net} {
  dict set ::changed [$net getName] 1
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $pin on $inst_name"
  }
  return $iterm
}

# move a pin from one net to another, after checking that it is where the table says
proc move_pin {iterm old new} {
  set net [$iterm getNet]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$net eq "NULL" || [$net getName] ne [$old getName]} {
    error "eco2: $name is not on [$old getName]"
  }
  $iterm disconnect
  $iterm connect $new
  mark $old
  mark $new
  puts "eco2: $name from [$old getName] to [$new getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco2: net [$net getName] has no driver"
}

# patch table
set table {}
set input [open $::env(ECO2_PATCH)]
foreach line [split [read $input] \n] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  lappend table [split $line \t]
}
close $input

# a spare is free while each of its inputs is on its own tie cell
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "[$inst getName]_tie_net"} {
        return 0
      }
    }
  }
  return 1
}

proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: spare [$inst getName] has no output"
}

# spares by type and distance: each label takes the nearest free spare of its type to the cells that it
# will join, the drivers of its input nets and the cells that its output drives
set chosen {}
foreach row $table {
  if {[lindex $row 0] ne "spare"} {
    continue
  }
  set label [lindex $row 1]
  set type [lindex $row 2]
  set points {}
  foreach assignment [lrange $row 3 end] {
    lassign [split $assignment =] pin net
    if {[string match @* $net]} {
      lappend points [centre [dict get $chosen [string range $net 1 end]]]
    } else {
      lappend points [centre [driver_of [find_net $net]]]
    }
  }
  foreach other $table {
    if {[lindex $other 0] eq "drive" && [lindex $other 4] eq "@$label"} {
      lappend points [centre [[find_iterm [lindex $other 1] [lindex $other 2]] getInst]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match spare_*_${type}_* [$inst getName]] || [string match *_tie [$inst getName]]} {
      continue
    }
    if {[lsearch -exact [dict values $chosen] $inst] >= 0 || ![spare_free $inst]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2: no free spare of type $type for $label"
  }
  dict set chosen $label $best
  lappend spare_rows [list $label [$best getName] [[$best getMaster] getName] \
    [format %.1f [ord::dbu_to_microns $best_distance]]]
  puts "eco2: $label on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its cells"
}

# output nets of the chosen spares
set label_nets {}
dict for {label inst} $chosen {
  set net [odb::dbNet_create $block eco2_$label]
  [spare_output $inst] connect $net
  dict set label_nets $label $net
  mark $net
}
proc resolve {name} {
  if {[regexp {^@(.*)\.tie$} $name -> label]} {
    return [find_net [[dict get $::chosen $label] getName]_tie_net]
  }
  if {[string match @* $name]} {
    return [dict get $::label_nets [string range $name 1 end]]
  }
  return [find_net $name]
}

# edits in table order
step edits
foreach row $table {
  switch [lindex $row 0] {
    rewire -
    drive {
      lassign $row kind inst_name pin old new
      move_pin [find_iterm $inst_name $pin] [find_net $old] [resolve $new]
    }
    spare {
      set inst [dict get $chosen [lindex $row 1]]
      set tie [find_net [$inst getName]_tie_net]
      foreach assignment [lrange $row 3 end] {
        lassign [split $assignment =] pin net
        move_pin [find_iterm [$inst getName] $pin] $tie [resolve $net]
      }
    }
    default {
      error "eco2: unknown row [lindex $row 0]"
    }
  }
}

# every changed net has one driver and a load
dict for {name -} $changed {
  set net [find_net $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match *_tie_net $name])} {
    error "eco2: net $name has $drivers drivers and $loads loads"
  }
}

# a changed net is cut and joined only where it has no wire above Metal4, since Metal5 and the
# layers above it keep their shapes; each such shape is listed and the stage stops
step "upper shapes"
set upper_layers {Metal5 TopMetal1 TopMetal2}
set upper_report [open $stage_dir/upper_shapes.txt w]
set upper_count 0
set shape [odb::dbShape]
dict for {name -} $changed {
  set wire [[find_net $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {[lsearch -exact $upper_layers $layer] >= 0} {
        puts $upper_report "$name $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr upper_count
        break
      }
    }
  }
}
close $upper_report
record upper_shapes $upper_count
if {$upper_count > 0} {
  error "eco2: $upper_count shapes on Metal5 or above lie on changed nets ($stage_dir/upper_shapes.txt)"
}

# the changed nets lose their wires. A tie net left with no load keeps its tie cell's output, so that
# the tie stays in the netlist as the base layers keep it
dict for {name -} $changed {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set listing [open $stage_dir/changed_nets.txt w]
puts $listing [join [lsort [dict keys $changed]] \n]
close $listing
set listing [open $stage_dir/spares_used.tsv w]
puts $listing "label\tspare\tmaster\tdistance_um"
foreach row $spare_rows {
  puts $listing [join $row \t]
}
close $listing

# free spares left in each band, by type
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+)_[0-9]+_([a-z]+)_[0-9]+$} [$inst getName] -> band type]} {
    if {$type eq "register" || [spare_free $inst]} {
      dict incr left "$band $type"
    }
  }
}
set listing [open $stage_dir/spares_left.txt w]
dict for {key count} $left {
  puts $listing "$key $count"
}
close $listing

record changed_nets [dict size $changed]
record spares_used [dict size $chosen]
write_def $stage_dir/patched.def
