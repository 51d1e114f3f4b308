source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)
file mkdir $reports $final
set_thread_count $::env(THREADS)

read_libraries_by_scene
read_db $results/eco_patch.odb
set ::clock_tree_built 1

# timing on the parasitics that sign-off extracts
read_constraints [at_every_corner $::env(ECO_SPEF)]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set fd [open $reports/eco_timing_before.txt w]
report_slacks $fd
close $fd
puts [exec cat $reports/eco_timing_before.txt]

proc worst {delay} {
  global modes corners
  set worst 1e9
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      foreach path [find_timing_paths -scene ${mode}_$corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  set_mode func
  return $worst
}

# repair only what the timing shows
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set setup [worst max]
set hold [worst min]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
set repaired 0
if {$setup < 0 || $hold < 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 2.0
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend touched $inst
    }
  }
  set repaired [llength $touched]
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  set nets [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set columns [close_pin_columns]
  detailed_route -output_drc $reports/eco_repair_drc.rpt -verbose 1
  set violations [router_violations $reports/eco_repair_drc.rpt]
  for {set pass 2} {$pass <= 3 && $violations > 0} {incr pass} {
    detailed_route -output_drc $reports/eco_repair_drc.rpt -verbose 1
    set violations [router_violations $reports/eco_repair_drc.rpt]
  }
  open_pin_columns $columns
  if {$violations > 0} {
    error "eco: $violations router violations remain after repair"
  }
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}
puts "eco: $repaired cells added or resized by timing repair"

# final database, DEF and netlist
write_db $results/eco_final.odb
write_db $final/avocet_pims.odb
write_def $final/avocet_pims.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final/avocet_pims.v
