source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)
file mkdir $final
set_thread_count $::env(THREADS)

# final database, DEF and netlist
# The DEF is the spliced file itself, so that every net outside the change
# keeps the released text.
set corners {ss tt ff}
read_libraries_by_scene
read_lefs
read_def $results/9_3_eco.def
set block [ord::get_db_block]
set_wire_values

# DEF keeps no dont_touch, so the spare gates, tie cells and tie nets get it
# back as release 2.1 had it
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+_x[0-9]+_y[0-9]+_([a-z0-9_]+)$} [$inst getName] -> kind] && ![string match dff_* $kind]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db $results/9_eco.odb
write_db $final/avocet_pims.odb
file copy -force $results/9_3_eco.def $final/avocet_pims.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final/avocet_pims.v

# parasitics, extracted as for the hand-off
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/avocet_pims.spef
file copy -force $final/avocet_pims.spef $results/9_eco.spef

set ::clock_tree_built 1
read_constraints [at_every_corner $final/avocet_pims.spef]

# the endpoints that the changed nets reach: behind the new logic, or
# behind a net that only took a load
proc net_list {file} {
  set fd [open $file]
  set names [split [string trim [read $fd]] \n]
  close $fd
  return $names
}
proc endpoints_behind {names} {
  global block
  set loads {}
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta_pin $iterm]
      }
    }
  }
  return [lsort -unique [lmap pin [get_fanout -from $loads -endpoints_only] {get_full_name $pin}]]
}
set new_nets [net_list $reports/metal_eco_new_nets.txt]
set loaded_nets {}
foreach name [net_list $reports/metal_eco_nets.txt] {
  if {$name ni $new_nets && ![string match spare_*_low $name]} {
    lappend loaded_nets $name
  }
}
set behind_new [endpoints_behind $new_nets]
set fd [open $reports/metal_eco_endpoints.txt w]
foreach pin $behind_new {
  puts $fd "$pin\tnew logic"
}
foreach pin [endpoints_behind $loaded_nets] {
  if {$pin ni $behind_new} {
    puts $fd "$pin\tload only"
  }
}
close $fd

set fd [open $reports/metal_eco_summary.txt w]
report_slacks $fd
report_clock_trees $fd
set cell_area [report_area $fd]
report_hold_buffers $fd [hold_buffer_names] $cell_area
close $fd
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_eco_electrical.txt
report_checks -path_delay max -scene func_ss -group_path_count 5 -fields {slew cap fanout} > $reports/metal_eco_setup.txt
report_checks -path_delay min -scene func_ff -group_path_count 5 > $reports/metal_eco_hold.txt
puts [exec cat $reports/metal_eco_summary.txt]
