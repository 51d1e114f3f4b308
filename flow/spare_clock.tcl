source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)

read_libraries_by_scene
read_db $results/4_2_cts_before_spares.odb
set ::clock_tree_built 1
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of a clock: nets of its tree below the root mux, through
# buffers and inverters but not through clock gates, that clock flops
# directly. Each leaf is given with the places of its pins.
proc leaf_nets {clock} {
  global block root_muxes
  set leaves {}
  set pending [list [[[$block findInst [dict get $root_muxes $clock]] findITerm Y] getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [centre $iterm]
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_flop $inst]} {
        incr flops
      } elseif {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
    if {$flops > 0} {
      lappend leaves [list $net $points]
    }
  }
  return $leaves
}

# spare flops on the nearest leaf of their domain
set leaves_of [dict create]
set connected 0
set farthest 0
set fd [open $reports/spare_clocks.txt w]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[string match spare_*_dff_ck_* [$inst getName]] ? $inst : [continue]}}]] {
  regexp {_dff_(ck_[a-z]+)$} [$inst getName] -> clock
  if {![dict exists $leaves_of $clock]} {
    dict set leaves_of $clock [leaf_nets $clock]
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    error "[$inst getName] is clocked already"
  }
  lassign [centre $clock_pin] x y
  set best {}
  set best_distance {}
  foreach leaf [dict get $leaves_of $clock] {
    lassign $leaf net points
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "no leaf net of $clock for [$inst getName]"
  }
  $clock_pin connect $best
  incr connected
  set farthest [expr {max($farthest, $best_distance)}]
  puts $fd [format "%s %s %.2f" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $fd
puts [format "spare clocks: %d flops on leaf nets, the farthest %.1f um from a pin of its leaf" $connected \
  [expr {$farthest / double($dbu)}]]

estimate_parasitics -placement
write_db $results/4_cts.odb
write_def $results/4_cts.def
