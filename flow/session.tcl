set modes {func shift}
set corners {ss ff}
# each mode's constraint files, read in order
set mode_sdc [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
set functional_clocks {ck_core ck_host ck_ring}
set root_muxes {ck_core u_core_clk_mux.u_mux ck_host u_host_clk_mux.u_mux ck_ring u_ring_clk_mux.u_mux}

# Each mode at each corner is a scene of its own. The scenes come before
# the constraints, so that the port budgets are placed with their delays.
proc read_libraries_by_scene {} {
  global corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
}

# Sign-off gives each mode's constraints SIGNOFF_MODE and the variables of
# its [[mode]] entry (MODE_VARS, a dict by mode), as Tcl and environment
# variables.
proc set_mode_variables {mode} {
  set values [dict create SIGNOFF_MODE $mode]
  if {[info exists ::env(MODE_VARS)] && [dict exists $::env(MODE_VARS) $mode]} {
    set values [dict merge $values [dict get $::env(MODE_VARS) $mode]]
  }
  dict for {name value} $values {
    set ::$name $value
    set ::env($name) $value
  }
}

# Where parasitics are given (a dict by corner), they are read before the
# constraints as well as after, as sign-off reads them, so that each port
# budget takes its reference register from extracted arrivals and the
# port loads reach the reduced nets.
proc read_constraints {{parasitics {}}} {
  global modes corners mode_sdc
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  read_parasitics $parasitics
  foreach mode $modes {
    set_mode_variables $mode
    foreach file [dict get $mode_sdc $mode] {
      read_sdc -mode $mode $file
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    propagate_clocks
  }
  read_parasitics $parasitics
}

# the same file for every corner, as for ASAP7's one set of extraction rules
proc at_every_corner {file} {
  global corners
  set files [dict create]
  foreach corner $corners {
    dict set files $corner $file
  }
  return $files
}

# one read where every corner has the same file, else one a scene
proc read_parasitics {parasitics} {
  global modes corners
  if {$parasitics eq {}} {
    return
  }
  set files [lsort -unique [lmap corner $corners {dict get $parasitics $corner}]]
  if {[llength $files] == 1} {
    read_spef [lindex $files 0]
    return
  }
  foreach mode $modes {
    foreach corner $corners {
      read_spef -corner ${mode}_$corner [dict get $parasitics $corner]
    }
  }
}

proc propagate_clocks {} {
  global modes
  foreach mode $modes {
    set_mode $mode
    foreach clock [all_clocks] {
      if {[llength [get_property $clock sources]] > 0} {
        set_propagated_clock $clock
      }
    }
  }
  set_mode func
}

# mid arrival of the rising clock edge at a pin, or {} where it does not rise
proc rising_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# the timer's pin of a database pin
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {\[ \\\[ \] \\\]} $name]]
}

proc pin_arrival {inst pin clock scene} {
  return [rising_arrival [get_pins [string map {\[ \\\[ \] \\\]} [$inst getName]]/$pin] $scene $clock]
}

# A port's pin belongs to the top cell, which has no database instance.
proc is_port_pin {pin} {
  return [expr {[sta::sta_to_db_inst [get_cells -of_objects $pin]] eq "NULL"}]
}

proc is_macro_pin {pin} {
  if {[is_port_pin $pin]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

# clock pins of the rising-edge registers of a clock, macros and gates apart
proc register_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

proc macro_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_macro_pin $pin]} {
      lappend found $pin
    }
  }
  return $found
}

proc mean_register_arrival {clock scene} {
  lassign [arrival_spread [register_clock_pins [get_clocks $clock]] $scene $clock] count low high average
  return $average
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay buffers in front of the given loads until a measure comes within a
# tolerance of a target; returns the number added. The buffers are kept in
# hand_built, and pad_refresh brings the parasitics up to date after each.
set hand_built {}
set pad_refresh {}
proc pad_loads {loads target measure name {tolerance 8.0}} {
  global hand_built pad_refresh
  set added 0
  while {$target - [{*}$measure] > $tolerance && $added < 12} {
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -load_pins [lmap load $loads {sta_pin $load}] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
    lappend hand_built [[ord::get_db_block] findInst [get_full_name $buffer]]
    incr added
    {*}$pad_refresh
  }
  return $added
}

# {count min max mean} of the rising arrivals
proc arrival_spread {pins scene clock} {
  set times {}
  foreach pin $pins {
    set time [rising_arrival $pin $scene $clock]
    if {$time ne {}} {
      lappend times $time
    }
  }
  if {$times eq {}} {
    return {0 0 0 0}
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}

# insertion from the port and skew of each clock, registers and macros apart
proc report_clock_trees {fd} {
  global modes corners
  foreach mode $modes {
    set_mode $mode
    foreach clock [all_clocks] {
      if {[llength [get_property $clock sources]] == 0} {
        continue
      }
      set name [get_full_name $clock]
      set registers [register_clock_pins $clock]
      set macros [macro_clock_pins $clock]
      set slew 0.0
      foreach pin [concat $registers $macros] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      puts $fd [format "tree %s %s clock_pin_slew_ps %.1f, the worst of every corner" $mode $name $slew]
      foreach corner $corners {
        lassign [arrival_spread $registers ${mode}_$corner $name] count low high average
        puts $fd [format "tree %s %s %s registers %d insertion_ps %.1f to %.1f mean %.1f skew_ps %.1f" \
          $mode $corner $name $count $low $high $average [expr {$high - $low}]]
        if {$macros ne {}} {
          lassign [arrival_spread $macros ${mode}_$corner $name] macro_count macro_low macro_high macro_mean
          puts $fd [format "tree %s %s %s macro_pins %d arrival_ps %.1f to %.1f ahead_of_registers_ps %.1f" \
            $mode $corner $name $macro_count $macro_low $macro_high [expr {$average - $macro_mean}]]
        }
      }
    }
  }
  set_mode func
}

# worst slack and total negative slack of each clock's endpoints in one scene
proc report_slack_by_clock {fd scene delay} {
  set totals [dict create]
  set worst [dict create]
  foreach path [find_timing_paths -scene $scene -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set slack [get_property $path slack]
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {$slack < 0} {
      dict set totals $name [expr {([dict exists $totals $name] ? [dict get $totals $name] : 0.0) + $slack}]
    }
  }
  set side [expr {$delay eq "max" ? "setup" : "hold"}]
  dict for {name slack} $worst {
    puts $fd [format "%s %s %s worst_ps %.1f tns_ps %.1f" $side $scene $name $slack \
      [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0.0}]]
  }
}

proc report_slacks {fd} {
  global modes corners
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      report_slack_by_clock $fd ${mode}_$corner max
      report_slack_by_clock $fd ${mode}_$corner min
    }
  }
  set_mode func
}

# cells, area, utilization and the SLVT share, fill and taps apart
proc report_area {fd} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set other_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
      set other_area [expr {$other_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts $fd "placed_cells $cells"
  puts $fd [format "cell_area_um2 %.1f" $cell_area]
  puts $fd [format "macro_area_um2 %.1f" $macro_area]
  puts $fd [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $fd [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  return $cell_area
}

# Each hold buffer is charged to the worst hold path through it: a macro
# input, a scan input, a path between clocks, or any other path.
proc hold_buffer_cause {name} {
  global modes corners
  set worst {}
  set cause other
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      set paths [find_timing_paths -scene ${mode}_$corner -path_delay min -through [get_pins $name/A] -group_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst ne {} && $slack >= $worst} {
          continue
        }
        set worst $slack
        set end [get_property $path endpoint]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        if {[is_port_pin $end]} {
          set cause other
        } elseif {[is_macro_pin $end]} {
          set cause macros
        } elseif {[get_property $end lib_pin_name] eq "SI"} {
          set cause scan
        } elseif {$start_clock ne "" && $end_clock ne "" && [get_full_name $start_clock] ne [get_full_name $end_clock]} {
          set cause crossings
        } else {
          set cause other
        }
      }
    }
  }
  set_mode func
  return $cause
}

# Macro pins lie on M4 within 24 nm of the macros' own supply bars, where a
# via dropped from M5 onto a pin breaks the spacing rules. While the router
# works, an M5 obstruction over each macro's column of pins makes it reach
# them along M4. The obstructions are taken out again before the layout is
# written.
proc close_pin_columns {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      lappend xs [$pin xMin] [$pin xMax]
      lappend ys [$pin yMin] [$pin yMax]
    }
    if {$xs ne {}} {
      set margin [expr {[$block getDbUnitsPerMicron] * 12 / 1000}]
      lappend columns [odb::dbObstruction_create $block $layer \
        [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [tcl::mathfunc::min {*}$ys] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [tcl::mathfunc::max {*}$ys]]
    }
  }
  return $columns
}

proc open_pin_columns {columns} {
  foreach column $columns {
    odb::dbObstruction_destroy $column
  }
}

# markers in a report of the router
proc router_violations {file} {
  set count 0
  if {[file exists $file]} {
    set fd [open $file]
    foreach line [split [read $fd] \n] {
      if {[string match violation* [string trim $line]]} {
        incr count
      }
    }
    close $fd
  }
  return $count
}

# the buffers of hold repair, which names them hold<number>
proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc report_hold_buffers {fd names cell_area} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [dict create macros 0.0 crossings 0.0 scan 0.0 other 0.0]
  set count [dict create macros 0 crossings 0 scan 0 other 0]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set cause [hold_buffer_cause $name]
    dict incr count $cause
    dict set area $cause [expr {[dict get $area $cause] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set total_area [tcl::mathop::+ {*}[dict values $area]]
  puts $fd [format "hold_buffers %d area_um2 %.1f share_pct %.2f" \
    [tcl::mathop::+ {*}[dict values $count]] $total_area [expr {100 * $total_area / $cell_area}]]
  foreach cause {macros crossings scan other} {
    puts $fd [format "hold_buffers_%s %d area_um2 %.1f share_pct %.2f" $cause [dict get $count $cause] \
      [dict get $area $cause] [expr {100 * [dict get $area $cause] / $cell_area}]]
  }
}
