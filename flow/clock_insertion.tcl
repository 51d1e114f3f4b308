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

# Each pin counts at the mean of its early and late arrival, so that the
# figures match those of the port budgets.
set fd [open $results/clock_insertion_$corner.txt w]
puts $fd [format "%s corner, ps from the clock port\n" [string toupper $corner]]
puts $fd [format "%-6s %-8s %-10s %6s %8s %8s %8s" mode clock sinks count min mean max]
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] == 0} {
      continue
    }
    set name [get_full_name $clock]
    foreach {sinks pins} [list registers [register_clock_pins $clock] macros [macro_clock_pins $clock]] {
      if {$pins eq {}} {
        continue
      }
      lassign [arrival_spread $pins ${mode}_$corner $name] count low high average
      puts $fd [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f" $mode $name $sinks $count $low $average $high]
    }
  }
}
close $fd
