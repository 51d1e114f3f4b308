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

# Spare flops on the nearest leaf of their domain. A level may give a reach
# (SPARE_BRANCH_REACH, um): the spares farther than that from every leaf get
# a branch of their own from the root mux, built as a macro branch is and
# delayed to the registers' mean arrival. Release 4.0's ungated ck_host
# flops all stand at the west edge, and its north region's spares, 100 to
# 180 um from them, arrived 40 ps after the registers on a leaf there
# (runs w2 to w8).
set reach {}
if {[info exists ::env(SPARE_BRANCH_REACH)] && $::env(SPARE_BRANCH_REACH) ne ""} {
  set reach [expr {round($::env(SPARE_BRANCH_REACH) * $dbu)}]
}
set far [dict create]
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
  if {$reach ne {} && $best_distance > $reach} {
    dict lappend far $clock $clock_pin
    puts $fd [format "%s %s_spare_branch %.2f" [$inst getName] $clock [expr {$best_distance / double($dbu)}]]
    continue
  }
  $clock_pin connect $best
  incr connected
  set farthest [expr {max($farthest, $best_distance)}]
  puts $fd [format "%s %s %.2f" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $fd
puts [format "spare clocks: %d flops on leaf nets, the farthest %.1f um from a pin of its leaf" $connected \
  [expr {$farthest / double($dbu)}]]

# far spares: a tap at their centre, a buffer about every 80 um back to the
# root mux, and delay buffers at the head until they meet the registers
proc far_arrival {pins clock} {
  return [mean [lmap pin $pins {rising_arrival [sta_pin $pin] func_ss $clock}]]
}

if {[dict size $far] > 0} {
  set pad_refresh {estimate_parasitics -placement}
  set_mode func
}
dict for {clock pins} $far {
  set mux [$block findInst [dict get $root_muxes $clock]]
  lassign [$mux getLocation] mux_x mux_y
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [centre $pin] x y
    incr sum_x $x
    incr sum_y $y
    $pin connect [[$mux findITerm Y] getNet]
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  set name [string map {ck_ ""} $clock]_spare_branch
  set loads [lmap pin $pins {sta_pin $pin}]
  set head [insert_buffer -load_pins $loads -buffer_cell BUFx4f_ASAP7_75t_SL \
    -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] -buffer_name $name -net_name $name]
  set length [expr {abs($centre_x - $mux_x) + abs($centre_y - $mux_y)}]
  set stages [expr {int($length / double(80 * $dbu))}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set along [expr {$stage * $length / double($stages + 1)}]
    if {$along < abs($centre_x - $mux_x)} {
      set x [expr {$mux_x + round($along) * ($centre_x > $mux_x ? 1 : -1)}]
      set y $mux_y
    } else {
      set x $centre_x
      set y [expr {$mux_y + round($along - abs($centre_x - $mux_x)) * ($centre_y > $mux_y ? 1 : -1)}]
    }
    set head [insert_buffer -load_pins [get_pins [get_full_name $head]/A] -buffer_cell BUFx12f_ASAP7_75t_SL \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
  }

  # A root buffer beside the mux keeps the branch's wire off the mux, whose
  # load every register of the clock sees.
  set head [insert_buffer -load_pins [get_pins [get_full_name $head]/A] -buffer_cell BUFx4f_ASAP7_75t_SL \
    -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  set target [mean_register_arrival $clock func_ss]
  set added [pad_loads [list [[sta::sta_to_db_inst $head] findITerm A]] $target [list far_arrival $pins $clock] ${name}_delay]
  puts [format "spare clocks: %d %s spares on a branch of %d stages and %d delay buffers, %.1f ps against the registers' %.1f ps" \
    [llength $pins] $clock [expr {$stages + 2}] $added [far_arrival $pins $clock] $target]
}
if {[dict size $far] > 0} {
  detailed_placement
}

estimate_parasitics -placement
write_db $results/4_cts.odb
write_def $results/4_cts.def
