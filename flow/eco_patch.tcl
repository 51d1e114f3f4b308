source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(THREADS)

read_libraries_by_scene
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# functional change
# Nets whose pins change are collected before the edit, while the old
# connections still stand.
set touched_nets [dict create]
proc touch_net {net} {
  global touched_nets
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched_nets [$net getName] $net
  }
}
source $::env(ECO_CHANGES)
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}
foreach iterm $eco_reconnected {
  touch_net [$iterm getNet]
}
foreach net $eco_released {
  touch_net $net
}

# cells that drive nothing
# Removing one can leave its driver without loads, so the sweep repeats.
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set loads 0
    set output_nets {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend output_nets [$net getName]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$outputs == 0 || $loads > 0} {
      continue
    }
    set reason [expr {$output_nets eq {} ? "output unconnected" : "output net [join $output_nets] has no load"}]
    lappend removed [list [$inst getName] [$master getName] $reason]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      touch_net $net
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    set sweep 1
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}
set fd [open $reports/eco_removed.txt w]
foreach entry $removed {
  puts $fd [join $entry "\t"]
}
close $fd
puts "eco: [llength $removed] cells removed that drove nothing"

# placement
# Only new cells move: every cell of the released layout is locked while
# the rows are legalized.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# routing of the nets whose pins changed
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set fd [open $reports/eco_nets.txt w]
puts $fd [join [lsort [dict keys $touched_nets]] "\n"]
close $fd
puts "eco: [llength $eco_cells] cells added, [dict size $touched_nets] nets to route again"
global_route -end_incremental

set columns [close_pin_columns]
detailed_route -output_drc $reports/eco_patch_drc.rpt -verbose 1
set violations [router_violations $reports/eco_patch_drc.rpt]
for {set pass 2} {$pass <= 3 && $violations > 0} {incr pass} {
  puts "eco: $violations violations, pass $pass"
  detailed_route -output_drc $reports/eco_patch_drc.rpt -verbose 1
  set violations [router_violations $reports/eco_patch_drc.rpt]
}
open_pin_columns $columns
if {$violations > 0} {
  error "eco: $violations router violations remain"
}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $results/eco_patch.odb
write_def $results/eco_patch.def
