source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "[file dirname $results]/final"}]
set source_odb [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "$results/6_final.odb"}]
file mkdir $reports $final
set threads $::env(THREADS)
set_thread_count $threads

set corners {ss tt ff}
read_libraries_by_scene
read_db $source_odb
set ::clock_tree_built 1
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics
# Sign-off's extraction where a run left one (ECO_SPEF), else the final
# stage's own, kept beside its database: the one in the final folder is
# this stage's output and would make a second run differ from the first.
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$results/6_final.spef"}]
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
read_spef $spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The clock cells built by hand are held against repair; they are freed
# for the session, so that delay buffers can go in front of them.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}

remove_fillers
global_route -start_incremental

# clock balance
# Where extraction has moved the trees apart by more than the estimates of
# the earlier stages foretold, delay buffers at the root of each early tree
# bring ck_core and ck_host to one mean arrival from their ports, all three
# trees to one latency from their muxes for shift mode, and each macro
# cluster back to 45 ps ahead of its registers. Smaller drifts are left
# alone: a tree moved by a few picoseconds costs hundreds of hold buffers on
# the 512-bit paths between ck_core and ck_host.
set macro_lead 45.0
set drift 20.0

# A level may hold its macro clusters closer to their lead, since that moves
# only the macros' own hold and not the buses between ck_host and ck_core.
set macro_drift $drift
if {[info exists ::env(ECO_MACRO_DRIFT)] && $::env(ECO_MACRO_DRIFT) ne ""} {
  set macro_drift $::env(ECO_MACRO_DRIFT)
}

proc mux {clock} {
  global root_muxes block
  return [$block findInst [dict get $root_muxes $clock]]
}

proc tree_latency {clock} {
  return [expr {[mean_register_arrival $clock func_ss] - [pin_arrival [mux $clock] Y $clock func_ss]}]
}

# loads of a mux output
proc mux_loads {clock} {
  set loads {}
  foreach iterm [[[[mux $clock] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set_mode func
set latency [dict create]
foreach clock $functional_clocks {
  dict set latency $clock [tree_latency $clock]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]
foreach clock $functional_clocks {
  set added [pad_loads [mux_loads $clock] $target [list tree_latency $clock] eco_tree_delay $drift]
  puts [format "eco: %s tree %.1f ps from its mux, %d delay buffers added" $clock [tree_latency $clock] $added]
}

set arrival [dict create]
foreach clock {ck_core ck_host} {
  dict set arrival $clock [mean_register_arrival $clock func_ss]
}
set target [tcl::mathfunc::max {*}[dict values $arrival]]
foreach clock {ck_core ck_host} {
  set added [pad_loads [list [[mux $clock] findITerm A1]] $target [list mean_register_arrival $clock func_ss] \
    eco_root_delay $drift]
  puts [format "eco: %s registers at %.1f ps from the port, %d delay buffers added" $clock \
    [mean_register_arrival $clock func_ss] $added]
}

# macro clusters, each behind one head buffer on the output of its
# clock's macro root
proc cluster_arrival {head clock} {
  set times {}
  set pending [list [$head getInst]]
  while {$pending ne {}} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
          lappend times [rising_arrival [sta_pin $load] func_ss $clock]
        } else {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return [mean $times]
}

foreach root [$block getInsts] {
  if {![regexp {^(core|host)_macro_root} [$root getName] -> domain]} {
    continue
  }
  set clock ck_$domain
  foreach head [[[$root findITerm Y] getNet] getITerms] {
    if {![$head isInputSignal]} {
      continue
    }
    set target [expr {[mean_register_arrival $clock func_ss] - $macro_lead}]
    set added [pad_loads [list $head] $target [list cluster_arrival $head $clock] eco_macro_delay $macro_drift]
    puts [format "eco: macros behind %s on %s %.1f ps ahead of the registers, %d delay buffers added" \
      [[$head getInst] getName] $clock [expr {$target + $macro_lead - [cluster_arrival $head $clock]}] $added]
  }
}

foreach inst [concat $held $hand_built] {
  $inst setDoNotTouch 1
}

# timing repair
# A level may ask for setup margin here (ECO_SETUP_MARGIN, in ps), where the
# releases leave the figure to the routing stage's sizing, which moved it by
# 48 ps between two placements of one netlist.
set setup_margin 0.0
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set hold_margin 4.0
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# scan links
# A level may set a hold floor at FF for its scan inputs (SCAN_HOLD_FLOOR,
# in ps). Chain neighbours on one leaf have no skew to absorb, and raising
# the repair's margin for them buys about a thousand buffers elsewhere, so
# each scan input under the floor in either mode gets one buffer on its
# own link, named as the repair's hold buffers are.
if {[info exists ::env(SCAN_HOLD_FLOOR)] && $::env(SCAN_HOLD_FLOOR) ne ""} {
  set scan_floor $::env(SCAN_HOLD_FLOOR)
  set next_hold 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
      set next_hold [expr {max($next_hold, $number + 1)}]
    }
  }
  set short [dict create]
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -scene ${mode}_ff -slack_max $scan_floor \
        -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] ne "SI"} {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
        dict set short $name [list $pin $slack]
      }
    }
  }
  set_mode func
  set link_buffers 0
  dict for {name found} $short {
    lassign $found pin slack
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [$block findInst [get_full_name [insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list $x $y] -buffer_name scan_link -net_name scan_link]]]
    $buffer rename hold$next_hold
    puts [format "eco: scan input %s at %.1f ps, buffer hold%d" $name $slack $next_hold]
    incr next_hold
    incr link_buffers
  }
  puts "eco: $link_buffers scan links under $scan_floor ps buffered"
}

# Only new and resized cells move: the others are locked while the rows are
# legalized.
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
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net on a new or resized cell are routed again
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
puts "eco: [llength $touched] cells new or resized, [dict size $nets] nets to route again"
global_route -end_incremental

set columns [close_pin_columns]
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [router_violations $reports/eco_drc.rpt]
for {set pass 2} {$pass <= 3 && $violations > 0} {incr pass} {
  puts "eco: $violations violations, pass $pass"
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set violations [router_violations $reports/eco_drc.rpt]
}
open_pin_columns $columns
puts "eco: router_violations $violations"

set stage eco
set stage_odb 7_eco.odb
source [file dirname [info script]]/final.tcl
