# the route stage's overflow count on a congestion report written in the router's form: one edge over
# in total, one edge over on a single layer while its layers together are under, and one entry without
# figures; the stage must see three congested edges and two tracks of overflow
# usage: tclsh tests/cases/route_overflow/check.tcl
set case [file dirname [info script]]
set route [open [file join $case .. .. .. flow route.tcl]]
set text [read $route]
close $route
if {![regexp {proc route_overflow \{file\} \{.*?\n\}\n} $text body]} {
  puts "route overflow case: no route_overflow in flow/route.tcl"
  exit 1
}

# a block without markers, so that the report alone counts
namespace eval ord {
  proc get_db_block {} {
    return block
  }
}
proc block {args} {
  return NULL
}
eval $body

set expected [string trim [read [open [file join $case expected.txt]]]]
set result [route_overflow [file join $case congestion.rpt]]
if {$result ne $expected || [lindex $result 1] == 0} {
  puts "route overflow case: counted $result (tracks, edges), expected $expected"
  exit 1
}
puts "route overflow case: $result (tracks, edges) as expected, so the stage stops"
