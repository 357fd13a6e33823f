# The kit allows a gate 200 times its area in connected metal without a diode (Ant.b) but 20,000 times
# with one (Ant.e), and an input's gates (0.11 um2 for most ports) reach the first limit with about
# 100 um of a chip's Metal3. Each input port therefore gets a diode beside its first gate, placed before
# global routing so that the router joins the two on the lowest layers; the block then doesn't depend
# on the chip's router reading antenna areas from its abstract. Ports that drive no gate get none.
proc place_port_diodes {{diode_master sg13g2_antennanp}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} {
    error "place_port_diodes: no master $diode_master"
  }

  set diodes {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # the gate nearest the pin
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gate ""
    set nearest 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getMaster] eq $master} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$gate eq "" || $distance < $nearest} {
        set gate $iterm
        set nearest $distance
      }
    }
    if {$gate eq ""} {
      continue
    }

    set gate_inst [$gate getInst]
    set name port_diode_[string map {[ _ ] {}} [$bterm getName]]
    set diode [odb::dbInst_create $block $master $name]
    lassign [$gate_inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    if {[$gate_inst getGroup] ne "NULL"} {
      [$gate_inst getGroup] addInst $diode
    }
    [$diode findITerm A] connect $net
    lappend diodes $diode $gate_inst
  }

  detailed_placement
  global_connect
  check_placement -verbose

  # how far legalization moved each diode from its gate
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set farthest 0.0
  foreach {diode gate_inst} $diodes {
    lassign [$diode getLocation] x y
    lassign [$gate_inst getLocation] gate_x gate_y
    set farthest [expr {max($farthest, (abs($x - $gate_x) + abs($y - $gate_y)) / double($units))}]
  }
  puts [format "place_port_diodes: %d diodes, each within %.1f um of its gate" [expr {[llength $diodes] / 2}] $farthest]
  return [expr {[llength $diodes] / 2}]
}
