set block [ord::get_db_block]

# scan registers by clock and regional gate
foreach {chain clock gate} $scan_chains {
  lappend chains_of([list $clock $gate]) $chain
  set chain_clock($chain) $clock
  set chain_gate($chain) $gate
}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  lassign [clock_of $inst] clock gate_name
  set key ""
  foreach candidate [array names chains_of] {
    lassign $candidate chain_clock_name gate
    if {$clock ne $chain_clock_name} {
      continue
    }
    if {($gate eq "" && $gate_name eq "") || ($gate ne "" && [regexp "(^|\[./\])${gate}(\[./\]|$)" $gate_name])} {
      set key $candidate
    }
  }
  if {$key eq ""} {
    error "scan register [$inst getName] on clock '$clock' gate '$gate_name' has no chain"
  }
  lappend members($key) $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port's net, made when the port drives or reads nothing yet
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# cells left without loads once a scan output leaves its tie-off
proc remove_unloaded {net} {
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set cell [$driver getInst]
  set inputs {}
  foreach pin [$cell getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  odb::dbInst_destroy $cell
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$q getNet]
}

# order by location: west to east slices for a shared region, then rows of stripes in a serpentine
set stripe [ord::microns_to_dbu $scan_stripe_height]
set map [open $stage_dir/scan_chains.tsv w]
puts $map "chain\tposition\tregister\tclock\tgate"
foreach key [lsort [array names chains_of]] {
  if {![info exists members($key)]} {
    error "scan chains $chains_of($key) on [lindex $key 0] [lindex $key 1]: no registers"
  }
  set by_x {}
  foreach inst $members($key) {
    lappend by_x [list {*}[centre $inst] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $chains_of($key)]
  set total [llength $by_x]
  for {set slice 0} {$slice < $count} {incr slice} {
    set chain [lindex $chains_of($key) $slice]
    set part [lrange $by_x [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    set rows {}
    foreach item $part {
      lassign $item x y inst
      set row [expr {$y / $stripe}]
      lappend rows [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
      lappend order [lindex $item 2]
    }

    set from [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
      [$inst findITerm SCD] connect $from
      set from [q_net $inst]
      puts $map "$chain\t$position\t[string map {\\ ""} [$inst getName]]\t[lindex $key 0]\t[lindex $key 1]"
      incr position
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} {
      remove_unloaded $old
    }
    if {$scan_out_gate ne ""} {
      # scan_out held low outside shift, where the last register of a chain may have no reset; a
      # buffer of its own drives the port
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$chain]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer_$chain]
      set gated [odb::dbNet_create $block scan_out_gate_${chain}_net]
      set driven [odb::dbNet_create $block "scan_out\[$chain\]"]
      [$gate findITerm A] connect $from
      [$gate findITerm B] connect [[$block findBTerm $scan_enable] getNet]
      [$gate findITerm X] connect $gated
      [$buffer findITerm A] connect $gated
      [$buffer findITerm X] connect $driven
      set pin [$out getBBox]
      set core [$block getCoreArea]
      foreach inst [list $gate $buffer] {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - $width))}] \
          [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - [[$inst getMaster] getHeight]))}]
        $inst setPlacementStatus PLACED
      }
      set from $driven
    }
    $out connect $from
    puts "scan chain $chain: $position registers on [lindex $key 0] [lindex $key 1]"
  }
}
close $map
