source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# The router reroutes neighbours of the nets that it is given, so this session
# starts from the DEF (a database read from the edit crashes here) and holds
# every other net as special wiring, which the router takes as fixed.
read_lefs
read_def $results/9_1_eco_edit.def
set block [ord::get_db_block]

set fd [open $reports/metal_eco_nets.txt]
set changed [split [string trim [read $fd]] \n]
close $fd

set held 0
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set point [$shape getViaXY]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}$point NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held with $shapes shapes, [llength $changed] nets to route"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_report_file $reports/metal_eco_congestion.rpt

set columns [close_pin_columns]
detailed_route -output_drc $reports/metal_eco_drc.rpt -verbose 1
open_pin_columns $columns
set violations [router_violations $reports/metal_eco_drc.rpt]
if {$violations > 0} {
  error "metal eco: $violations router violations"
}

write_def $results/9_2_eco_route.def
