source [file dirname [info script]]/settings.tcl

# cells, pins and ports of a netlist or a database, as tab-separated lines for the cone comparison
if {[info exists ::env(ECO_NETLIST_VERILOG)]} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_verilog $::env(ECO_NETLIST_VERILOG)
  link_design $design
} else {
  read_db $::env(ECO_NETLIST_DB)
}
set block [ord::get_db_block]

proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return register
  }
  switch -regexp -- $name {
    {^sg13g2_tielo$} { return tie0 }
    {^sg13g2_tiehi$} { return tie1 }
    {^sg13g2_(buf_[0-9]+|dlygate4sd[1-3]_1)$} { return buffer }
    {^sg13g2_inv_[0-9]+$} { return inverter }
    {^sg13g2_antennanp$} { return diode }
    {^sg13g2_(fill|decap)_} { return fill }
  }
  return logic
}

set out [open $::env(ECO_NETLIST_OUT).next w]
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  if {$kind eq "fill"} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] $kind $x $y] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] == [$iterm isOutputSignal]} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] $direction [$net getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  puts $out [join [list port [$bterm getName] $direction [$net getName]] \t]
}
close $out
file rename -force $::env(ECO_NETLIST_OUT).next $::env(ECO_NETLIST_OUT)
