source [file dirname [info script]]/scan_stitch.tcl
repair_tie_fanout
global_connect
write_db $results/4_2_scan_stitch.odb

# place again from there with the chains, then repair at the slow corner
global_placement -timing_driven -incremental {*}[expr {[info exists place_options] ? $place_options : {}}] \
  -density $density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose

write_db $results/4_place.odb
write_def $results/4_place.def

# figures: setup per clock with ideal clocks, cells, area, worst paths
estimate_parasitics -placement
set fd [open $reports/place_summary.txt w]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set worst {}
  set total 0.0
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq {}} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq {}} {
    puts $fd "clock $name no timed endpoint"
  } else {
    puts $fd [format "clock %s wns_ps %.1f tns_ps %.1f" $name [expr {min($worst, 0.0)}] $total]
    puts $fd [format "clock %s worst_slack_ps %.1f" $name $worst]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavors [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $fd "placed_cells $cells"
puts $fd [format "cell_area_um2 %.1f" $cell_area]
puts $fd [format "macro_area_um2 %.1f" $macro_area]
puts $fd [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $fd [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavors SL] / $cells}]]
close $fd

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
puts [exec cat $reports/place_summary.txt]
