source [file dirname [info script]]/../../../flow/settings.tcl
source [file dirname [info script]]/../../../flow/trace.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]

proc gate_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![is_clock_gate $inst]} {
    error "no clock gate $name"
  }
  return $inst
}

# clock net of the register nearest to a cell that hangs on a tree buffer behind the given regional gate,
# or in the ungated tree where the gate is empty
proc nearest_leaf_net {cell regional} {
  lassign [$cell getLocation] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [net_driver $net] eq "" || ![is_buffer [[net_driver $net] getInst]]} {
      continue
    }
    lassign [clock_of $inst] port gate
    if {$port ne "clk_dsp" || $gate ne $regional} {
      continue
    }
    lassign [$inst getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no leaf net behind '$regional'"
  }
  return [lindex $best 1]
}

proc move_clock {cell net} {
  set pin [$cell findITerm CLK]
  $pin disconnect
  $pin connect $net
}

# an extra stage: the gate's clock pin hangs on the leaf net of its neighbours, so its registers are
# clocked one gate delay after the region's other registers
set gate [gate_cell {u_dcd_control.clockgate$_4}]
move_clock $gate [nearest_leaf_net $gate u_cg_update.u_cell]

# fourteen delay cells of about 0.55 ns each at the slow corner in another gate's enable
set gate [gate_cell {u_dcd_control.clockgate$_5}]
set enable [$gate findITerm GATE]
set net [$enable getNet]
$enable disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$gate getLocation] x y
for {set index 0} {$index < 14} {incr index} {
  set cell [odb::dbInst_create $block $master inferred_enable_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block inferred_enable_delay_${index}_net]
  [$cell findITerm X] connect $net
}
$enable connect $net

# an enable left unconnected, so it has no path to time
[[gate_cell {u_dcd_control.clockgate$_6}] findITerm GATE] disconnect

# a gate moved into the ungated tree, outside every region
set gate [gate_cell {u_dcd_control.clockgate$_7}]
move_clock $gate [nearest_leaf_net $gate ""]

write_def $::env(CASE_OUT)
