# deliberate test fault: a copy of generated hand-off constraints whose setup budget on sym_ready is
# 0.1 ns longer, so that the hand-off check must fail at sym_ready setup and nowhere else

lassign $argv source_file changed_file
set source [open $source_file]
set text [read $source]
close $source

set budget {-max 3.4 [get_ports sym_ready]}
set count [regsub -all -- [string map {. \\. [ \\[ ] \\]} $budget] $text {-max 3.5 [get_ports sym_ready]} changed]
if {$count != 1} {
  error "change_budget: $source_file has $count lines with '$budget', not 1"
}

set output [open $changed_file w]
puts -nonewline $output $changed
close $output
puts "change_budget: sym_ready setup budget 3.4 to 3.5 ns in $changed_file"
