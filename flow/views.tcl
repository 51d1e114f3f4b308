source [file dirname [info script]]/platform.tcl

set results $::env(RESULTS_DIR)
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "[file dirname $results]/final"}]
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
file mkdir $handoff
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
read_libraries $corner
read_db $final/avocet_pims.odb
read_spef $handoff/avocet_pims_$corner.spef

# The views come from a copy of the functional constraints without the
# input drivers, which would count the clock port's driving cell into
# every arc of the model.
set sdc $results/views_func.sdc
set out [open $sdc w]
foreach file $::env(SDC) {
  set in [open $file]
  foreach line [split [read -nonewline $in] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $out $line
    }
  }
  close $in
}
close $out
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [get_clocks {ck_core ck_host ck_ring}]

write_timing_model -library_name avocet_pims_$corner -cell_name avocet_pims $handoff/avocet_pims_$corner.lib

# abstract and the netlist for LVS, which keeps taps, fill and supplies
if {$corner eq "ss"} {
  write_abstract_lef $handoff/avocet_pims.lef
  write_verilog -include_pwr_gnd $handoff/avocet_pims_lvs.v
}
