source [file dirname [info script]]/platform.tcl

set results $::env(RESULTS_DIR)
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "[file dirname $results]/final"}]
set handoff $::env(HANDOFF_DIR)
set mode $::env(MODE)
set mode_sdc [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
set_thread_count $::env(THREADS)

# Every corner is loaded, so that each port budget's reference pin is the
# register nearest the mean clock arrival at all three.
set corners {ss tt ff}
read_libraries $corners
read_db $final/avocet_pims.odb
foreach corner $corners {
  read_spef -corner $corner $handoff/avocet_pims_$corner.spef
}
set ::clock_tree_built 1
foreach file [dict get $mode_sdc $mode] {
  read_sdc $file
}
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} {
    set_propagated_clock $clock
  }
}

set written $results/handoff_$mode.sdc
write_sdc $written

# The writer names the library of each driving cell, here the slow
# corner's, and repeats each macro derate once a corner. The library is
# dropped, so that the cell is found in whichever corner reads the file.
set in [open $written]
set out [open $handoff/avocet_pims_$mode.sdc w]
set seen [dict create]
foreach line [split [string trimright [read $in] \n] \n] {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  puts $out $line
}
close $in
close $out
