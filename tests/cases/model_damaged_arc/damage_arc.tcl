# deliberate test fault: a copy of a generated timing model whose late clock-to-output arc of
# sym_data[0] is 1 ns slower, so that the model check must fail at sym_out setup and nowhere else

lassign $argv source_file damaged_file
set source [open $source_file]
set text [read $source]
close $source

set pin [string first {pin("sym_data[0]")} $text]
if {$pin < 0} {
  error "damage_arc: $source_file has no pin sym_data\[0\]"
}

# the first timing group of the pin from clk_dsp without sdf_cond, which holds the late times
set next_pin [string first "pin(" $text $pin+1]
if {$next_pin < 0} {
  set next_pin [string length $text]
}
set at $pin
set found 0
while {!$found} {
  set start [string first "timing() \{" $text $at]
  if {$start < 0 || $start > $next_pin} {
    error "damage_arc: no late clk_dsp arc on sym_data\[0\]"
  }
  set depth 0
  for {set end $start} {$end < [string length $text]} {incr end} {
    set character [string index $text $end]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set group [string range $text $start $end]
  if {[string match {*related_pin : "clk_dsp"*} $group] && [string match {*timing_type : rising_edge*} $group] &&
      ![string match *sdf_cond* $group]} {
    set found 1
  } else {
    set at [expr {$end + 1}]
  }
}

# every delay of its cell_rise and cell_fall tables 1 ns later
set damaged ""
set rest $group
set count 0
while {[regexp -indices {(cell_rise|cell_fall)\([^)]*\) \{\s*values\(([^)]*)\)} $rest -> name values]} {
  lassign $values first last
  append damaged [string range $rest 0 $first-1]
  set table [string range $rest $first $last]
  append damaged [regsub -all {(-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?)} $table {[format %.5f [expr {\1 + 1.0}]]}]
  set rest [string range $rest $last+1 end]
  incr count
}
append damaged $rest
if {$count != 2} {
  error "damage_arc: found $count delay tables in the arc, not 2"
}
set damaged [subst -nobackslashes -novariables $damaged]

set output [open $damaged_file w]
puts -nonewline $output [string replace $text $start $end $damaged]
close $output
puts "damage_arc: sym_data\[0\] clk_dsp late arc 1 ns slower in $damaged_file"
