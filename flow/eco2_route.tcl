source [file dirname [info script]]/setup.tcl

# a scratch session on the patched layout: every net but the changed ones becomes special wiring with
# exactly its shapes, so that the router routes the changed nets alone and moves nothing else
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(ECO2_PATCHED_DEF)
set block [ord::get_db_block]
start_summary eco2_route

set changed {}
set listing [open $::env(ECO2_CHANGED_NETS)]
foreach name [split [string trim [read $listing]] \n] {
  dict set changed $name 1
}
close $listing

step "hold nets"
set shape [odb::dbShape]
set held_wires {}
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    lappend held_wires $special
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
record held_nets $held
record held_shapes $held_shapes

# the changed nets, on Metal2 to Metal4
step route
set_routing_layers -signal Metal2-Metal4
global_route -guide_file $stage_dir/route.guide -verbose
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
set violations [router_violations $stage_dir/route_drc.rpt]
record router_violations $violations
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
record antenna_nets $antennas

# every changed net is routed, and on no layer above Metal4
set upper 0
set unrouted {}
dict for {name -} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [lsearch -exact {Metal5 TopMetal1 TopMetal2} [[$shape getTechLayer] getName]] >= 0} {
      incr upper
    }
  }
}
record unrouted_nets [llength $unrouted]

# the held shapes are dropped before the DEF is written, since some of them (wire patches a few
# nanometres wide) cannot be written as special paths; only the changed nets' wires are read from it
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def $stage_dir/routed.def
if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0 || $upper > 0} {
  error "eco2: $violations routing violations, $antennas antenna nets, unrouted [list $unrouted], $upper shapes above Metal4"
}
