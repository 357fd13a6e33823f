# spare cells for later metal-only fixes, a group at a sixth, a half and five sixths of the width of each
# logic band, halfway between its macro strips. Each logic spare has its inputs on a tie cell of its own
# and its output open, and is kept from optimization. The spare registers are scan registers on their
# region's gated clock, so that the tree builder and the chain stitching take them like their
# neighbours, with D tied low and the reset tied off
set spare_gates {filter u_cg_filter update u_cg_update equalizer u_cg_equalizer}
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set spares {}

proc spare_macro_box {name} {
  set path [dict get $::macro_paths $name]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [under_path $inst $path]} {
      return [$inst getBBox]
    }
  }
  error "spares: no macro $name"
}

proc spare_strip {names side} {
  set edges [lmap name $names {[spare_macro_box $name] $side}]
  return [expr {$side eq "yMin" ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}]
}

proc spare_tie {name master pins x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

set core [$block getCoreArea]
set bands [list \
  filter [spare_strip {u_res0 u_res1 u_res2} yMax] [spare_strip {u_tap0 u_tap1 u_ref} yMin] \
  update [spare_strip {u_res3 u_res4 u_res5} yMax] [spare_strip {u_res0 u_res1 u_res2} yMin] \
  equalizer [$core yMin] [spare_strip {u_res3 u_res4 u_res5} yMin] \
]

foreach {band bottom top} $bands {
  set y [expr {($bottom + $top) / 2}]
  set column 0
  foreach share $spare_shares {
    set x [expr {[$core xMin] + round($share * [$core dx])}]

    # a group that would fall in a fence goes beside it, to the east
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set x [expr {[$box xMax] + [ord::microns_to_dbu $spare_fence_clearance]}]
        }
      }
    }

    foreach {kind master count} $spare_group {
      for {set index 0} {$index < $count} {incr index} {
        set name spare_${band}_${column}_${kind}_$index
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        if {$inst eq "NULL"} {
          error "spares: cannot make $name of $master"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        if {$kind eq "register"} {
          set gate [$block findInst [dict get $spare_gates $band].u_cell]
          if {$gate eq "NULL"} {
            error "spares: no regional gate for $name"
          }
          [$inst findITerm CLK] connect [[$gate findITerm GCLK] getNet]
          [$inst findITerm SCE] connect $scan_enable_net
          lappend spares [spare_tie ${name}_tie_d sg13g2_tielo [list [$inst findITerm D]] $x $y]
          lappend spares [spare_tie ${name}_tie_reset sg13g2_tiehi [list [$inst findITerm RESET_B]] $x $y]
        } else {
          set inputs {}
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend inputs $iterm
            }
          }
          lappend spares [spare_tie ${name}_tie sg13g2_tielo $inputs $x $y]
          $inst setDoNotTouch 1
        }
      }
    }
    incr column
  }
}
puts "spares: [llength $spares] cells with their ties"

# held at their sites while the placer spreads the rest, then legalized beside them
proc hold_spares {status} {
  foreach inst $::spares {
    $inst setPlacementStatus $status
  }
}
