set block [ord::get_db_block]
set db [ord::get_db]
array set scan_master $scan_map

# registers by clock
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers $inst
    set register_clock([$inst getName]) [lindex [clock_of $inst] 0]
  }
}

# reset synchronizers stay plain: shifting them would reset their whole domain or force its outputs
set plain {}
foreach inst $registers {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    continue
  }
  foreach load [loads_through_buffers [$q getNet]] {
    if {[[$load getMTerm] getName] in {RESET_B SET_B}} {
      set stage $inst
      while {$stage ne "" && ![info exists reason([$stage getName])]} {
        set reason([$stage getName]) "reset synchronizer"
        lappend plain $stage
        set stage [register_driving [$stage findITerm D]]
      }
      break
    }
  }
}
foreach inst $registers {
  set driver [net_driver [[$inst findITerm D] getNet]]
  if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set stage $inst
  while {$stage ne "" && ![info exists reason([$stage getName])]} {
    set reason([$stage getName]) "reset synchronizer"
    lappend plain $stage
    set loads [net_loads [[$stage findITerm Q] getNet]]
    if {[llength $loads] != 1} {
      break
    }
    set next [[lindex $loads 0] getInst]
    if {![is_register $next] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      break
    }
    set stage $next
  }
}

# synchronizer stages but the last stay plain, so each feeds only the next stage
foreach inst $registers {
  set source [register_driving [$inst findITerm D]]
  if {$source eq "" || $register_clock([$source getName]) eq $register_clock([$inst getName])} {
    continue
  }
  set stage $inst
  set first 1
  while {$stage ne "" && ![info exists reason([$stage getName])]} {
    set loads [net_loads [[$stage findITerm Q] getNet]]
    set chained 0
    if {[llength $loads] == 1} {
      set next [[lindex $loads 0] getInst]
      set chained [expr {[is_register $next] && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
    }
    if {!$first && !$chained} {
      break
    }
    set reason([$stage getName]) "synchronizer stage"
    lappend plain $stage
    if {!$chained} {
      break
    }
    set stage $next
    set first 0
  }
}

# swap the rest for scan registers
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst $registers {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[info exists reason($name)]} {
    continue
  }
  if {![info exists scan_master($master)]} {
    if {$master in [dict values $scan_map]} {
      continue
    }
    error "register $name: no scan register for $master"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master($master)] $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  incr swapped
}

# clock gates that synthesis inferred come with their test enable tied off, or used as a second term
# of the enable; scan shift must open them, so a tied one goes on scan_en and a used one through an
# OR with scan_en
set opened 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable_net} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  $test_enable disconnect
  if {$driver ne "" && [string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]} {
    $test_enable connect $scan_enable_net
    if {[llength [net_loads $net]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  } else {
    # one OR for each enable term that gates share
    set term [$net getName]
    if {![info exists opened_term($term)]} {
      set name [$inst getName]_test_enable
      set either [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] $name]
      set opened_term($term) [odb::dbNet_create $block ${name}_net]
      [$either findITerm A] connect $net
      [$either findITerm B] connect $scan_enable_net
      [$either findITerm X] connect $opened_term($term)
    }
    $test_enable connect $opened_term($term)
  }
  incr opened
}

set report [open $stage_dir/scan_plain.txt w]
foreach inst $plain {
  puts $report "[$inst getName]\t$reason([$inst getName])"
}
close $report
puts "scan: $swapped registers swapped, [llength $plain] kept plain, $opened clock gates on $scan_enable"
