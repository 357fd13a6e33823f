source [file dirname [info script]]/rc.tcl

# wire and via estimates for each corner, from the kit's technology LEF and extraction rules; a
# session of one corner names it and sets no corner option
proc set_flow_rc {{single ""}} {
  foreach corner [expr {$single eq "" ? {slow fast} : $single}] {
    set scale [dict get $::capacitance_scale $corner]
    set option [expr {$single eq "" ? [list -corner $corner] : {}}]
    dict for {layer rc} $::layer_rc {
      lassign $rc resistance capacitance
      set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    dict for {cut resistance} $::cut_rc {
      if {$cut ne "Cont"} {
        set_layer_rc {*}$option -via $cut -resistance $resistance
      }
    }
    foreach {use layers} [list -signal $::signal_estimate_layers -clock $::clock_estimate_layers] {
      set resistance 0.0
      set capacitance 0.0
      foreach layer $layers {
        lassign [dict get $::layer_rc $layer] layer_resistance layer_capacitance
        set resistance [expr {$resistance + $layer_resistance / [llength $layers]}]
        set capacitance [expr {$capacitance + $layer_capacitance * $scale / [llength $layers]}]
      }
      set_wire_rc {*}$option $use -resistance $resistance -capacitance $capacitance
    }
  }
}

# extraction as sign-off makes it: the kit's rules at nominal, the LEF's cut resistance, and corner
# copies whose capacitance unit carries the corner's scale; returns corner and file pairs
proc extract_corners {prefix} {
  set tech [ord::get_db_tech]
  dict for {cut resistance} $::cut_rc {
    [$tech findLayer $cut] setResistance [expr {$resistance * 1000.0}]
  }
  if {![info exists ::extraction_corner_defined]} {
    define_process_corner -ext_model_index 0 nominal
    set ::extraction_corner_defined 1
  }
  extract_parasitics -ext_model_file $::rcx_rules
  set nominal $prefix.nominal.spef
  write_spef $nominal
  set source [open $nominal]
  set text [read $source]
  close $source
  file delete $nominal
  set files {}
  foreach corner {slow fast} {
    set scale [dict get $::capacitance_scale $corner]
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
      error "extract_corners: $nominal has no capacitance unit of 1 PF"
    }
    set file ${prefix}_$corner.spef
    set output [open $file w]
    puts -nonewline $output $scaled
    close $output
    lappend files $corner $file
  }
  return $files
}

proc read_corner_spefs {files} {
  foreach {corner file} $files {
    read_spef -corner $corner $file
  }
}
