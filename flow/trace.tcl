# an instance under a path of the netlist, whose names keep their escapes
proc under_path {inst path} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {$name eq $path || [string first "$path." $name] == 0 || [string first "$path/" $name] == 0}]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"
                && ![[$inst getMaster] isBlock]}]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# antenna diodes on a net are no loads of it
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# clock port and regional gate behind a register's clock pin; the regional gate is the gate nearest
# the port, since a register may also sit behind a gate of its own
proc clock_of {inst} {
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} {
      return [list $port $gate]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[is_clock_gate $cell]} {
      set gate [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gate]
}

# register behind a data pin through buffers only
proc register_driving {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[is_register $cell]} {
      return $cell
    }
    if {![is_buffer $cell]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# pins reached from a net through buffers and inverters
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {[llength $nets] > 0 && $depth < 8} {incr depth} {
    set next {}
    foreach n $nets {
      foreach iterm [net_loads $n] {
        set cell [$iterm getInst]
        if {[is_buffer $cell]} {
          foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend found $iterm
        }
      }
    }
    set nets $next
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
