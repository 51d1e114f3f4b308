source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set results $::env(RESULTS_DIR)
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "[file dirname $results]/final"}]
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# both modes at one corner
set corners [list $corner]
read_libraries_by_scene
read_db $final/avocet_pims.odb
set ::clock_tree_built 1
read_constraints

# A scene defined after read_spef gets no parasitics, so the SPEF follows
# the constraints.
read_spef $handoff/avocet_pims_$corner.spef

# Every Liberty clock pin that a clock reaches is one of its sinks: register
# clock pins and each clock pin of the macros by name (clk, rclk, wclk). The
# clock gates pass the clock on to sinks of their own and are left out.
proc clock_sinks {clock} {
  set name [get_full_name $clock]
  set sinks [dict create registers {}]
  foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
    if {$name ni [lmap reached [get_property $pin clocks] {get_full_name $reached}]} {
      continue
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock]} {
      dict lappend sinks macro_[get_property $pin lib_pin_name] $pin
    } elseif {![regexp {^ICG} [$master getName]]} {
      dict lappend sinks registers $pin
    }
  }
  return $sinks
}

proc report_line {fd mode clock kind pins scene} {
  lassign [arrival_spread $pins $scene $clock] count low high average
  if {$count != [llength $pins]} {
    error "$scene $clock $kind: [expr {[llength $pins] - $count}] of [llength $pins] sinks have no rising arrival"
  }
  puts $fd [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" \
    $mode $clock $kind $count $low $average $high [expr {$high - $low}]]
}

# Each pin counts at the mean of its early and late arrival, so that the
# figures match those of the port budgets. The last line of each clock takes
# all its sinks together. The report takes its name only when whole, so
# that a session that stops leaves no file for make to take as done.
set report $results/clock_insertion_$corner.txt
set fd [open $report.new w]
puts $fd [format "%s corner, ps from the clock port\n" [string toupper $corner]]
puts $fd [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" mode clock sinks count min mean max skew]
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] == 0} {
      continue
    }
    set name [get_full_name $clock]
    set sinks [clock_sinks $clock]
    set all {}
    foreach kind [concat registers [lsort [lsearch -all -inline -not [dict keys $sinks] registers]]] {
      set pins [dict get $sinks $kind]
      if {$pins ne {}} {
        report_line $fd $mode $name $kind $pins ${mode}_$corner
        lappend all {*}$pins
      }
    }
    if {$all eq {}} {
      error "${mode}_$corner $name: no clock pin reached"
    }
    report_line $fd $mode $name all $all ${mode}_$corner
  }
}
close $fd
file rename -force $report.new $report
