source [file dirname [info script]]/load_layout.tcl
source [file dirname [info script]]/spare_common.tcl

set skew_limit_ps 80.0
set insertion_limit_ps 350.0
set slvt_limit_pct 28.0

# Spare flops that an ECO took into use are functional registers and are
# timed with them. Its record lists them.
set spare_record [expr {[info exists ::env(CHECK_SPARE_USED)] ? $::env(CHECK_SPARE_USED) : ""}]
set used_flops {}
if {$spare_record ne "" && ![file exists $spare_record]} {
  lappend missing "ECO record $spare_record"
} elseif {$spare_record ne ""} {
  set fd [open $spare_record]
  foreach line [split [read $fd] \n] {
    lassign [split $line \t] name cell
    if {[string match DFF* $cell]} {
      lappend used_flops $name
    }
  }
  close $fd
}

# Utilization at the floorplan and now, against the level's start and final
# ceiling. The releases give neither, so they keep 56 % within half a point
# and no ceiling.
proc level_limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set target_utilization_pct [expr {100.0 * [level_limit CHECK_START 0.56]}]
set utilization_tolerance_pct [expr {100.0 * [level_limit CHECK_START_TOLERANCE 0.005]}]
set final_max_pct [level_limit CHECK_FINAL_MAX {}]
if {$final_max_pct ne {}} {
  set final_max_pct [expr {100.0 * $final_max_pct}]
}
set record $::env(CHECK_FLOORPLAN_RECORD)
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set spares 0
set spare_flops {}
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_um2 $master]}]
  } elseif {![is_physical $master]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
    set fields [spare_fields [$inst getName]]
    if {$fields ne {}} {
      set spare_area [expr {$spare_area + [area_um2 $master]}]
      incr spares
      if {[dict exists $spare_flop_clocks [lindex $fields 3]]} {
        lappend spare_flops $inst
      }
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set final_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

if {![file exists $record]} {
  lappend missing "floorplan record $record"
} else {
  set fd [open $record]
  set figures [dict create]
  foreach line [split [read $fd] \n] {
    if {[llength $line] >= 2} {
      dict set figures [lindex $line 0] [lindex $line 1]
    }
  }
  close $fd
  # taps count where the floorplan recorded them
  set start_area [expr {[dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]}]
  set counted [format "synthesized cells %.0f um2" [dict get $figures cell_area_um2]]
  if {[dict exists $figures tap_area_um2]} {
    set start_area [expr {$start_area + [dict get $figures tap_area_um2]}]
    append counted [format ", taps %.0f um2" [dict get $figures tap_area_um2]]
  }
  set start_pct [expr {100.0 * $start_area / [dict get $figures core_area_um2]}]
  verdict [expr {abs($start_pct - $target_utilization_pct) <= $utilization_tolerance_pct}] \
    [format "starting utilization %.1f %% (%s and macros %.0f um2 over %.0f um2), target %.0f %%" \
      $start_pct $counted [dict get $figures macro_area_um2] [dict get $figures core_area_um2] $target_utilization_pct]
  verdict [expr {abs([dict get $figures core_area_um2] - $core_area) < 1.0}] \
    [format "core of the layout, %.0f um2, is the floorplan's" $core_area]
}
set final_text [format "final utilization %.1f %% (cells %.0f um2, taps %.0f um2 and macros %.0f um2 over %.0f um2)" \
  $final_pct $cell_area $tap_area $macro_area $core_area]
if {$final_max_pct eq {}} {
  puts $final_text
} else {
  verdict [expr {$final_pct <= $final_max_pct}] [format "%s, ceiling %.1f %%" $final_text $final_max_pct]
}
if {$spares > 0} {
  puts [format "final utilization without spares %.1f %% (cells %.0f um2, the %d spare cells' %.0f um2 left out)" \
    [expr {100.0 * ($cell_area - $spare_area + $tap_area + $macro_area) / $core_area}] \
    [expr {$cell_area - $spare_area}] $spares $spare_area]
}

# threshold mix
set slvt_pct [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 0.0}]
verdict [expr {$slvt_pct <= $slvt_limit_pct}] \
  [format "SLVT cells %d of %d, %.1f %% (limit %.0f %%)" $slvt_cells $cells $slvt_pct $slvt_limit_pct]

# Insertion and skew are taken from the late arrival of the rising edge
# with the derates off, so that OCV does not count as skew. Latency runs from
# the clock port to every sink.
proc late_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return $late
  }
  return {}
}

# A sink is any pin that Liberty marks as a clock and that the clock reaches:
# flops, latches and every clock pin of the macros (clk, rclk, wclk). The
# clock pins of the clock gates are left out, because the gates pass the
# clock on to sinks of their own.
proc sink_kind {pin} {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock]} {
    return "macro [get_property $pin lib_pin_name]"
  } elseif {[regexp {^ICG} [$master getName]]} {
    return "clock gate"
  } elseif {[regexp {^(DHL|DLL)} [$master getName]]} {
    return latches
  }
  return flops
}

proc arrival_range {times} {
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# A spare flop's clock pin goes onto a leaf net after the tree step. It must
# carry a functional clock and never hang behind a clock gate.
if {$spare_flops ne {}} {
  set misclocked {}
  set domains [dict create]
  foreach inst $spare_flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      lappend misclocked "[$inst getName] unclocked"
      continue
    }
    lassign [clock_source $net] ports gated
    set clocks {}
    foreach port $ports {
      if {$port in [dict values $spare_flop_clocks]} {
        lappend clocks $port
      }
    }
    if {$clocks eq {}} {
      lappend misclocked "[$inst getName] unclocked on [$net getName]"
    } elseif {$gated} {
      lappend misclocked "[$inst getName] behind a clock gate on [$net getName]"
    } else {
      dict incr domains [join $clocks +]
    }
  }
  verdict [expr {$misclocked eq {}}] [format "spare flops clocked: %d of %d on ungated clock nets (%s)%s" \
    [expr {[llength $spare_flops] - [llength $misclocked]}] [llength $spare_flops] \
    [join [lmap {clock count} $domains {format "%s %d" $clock $count}] ", "] \
    [expr {$misclocked eq {} ? "" : ", not [join [lrange $misclocked 0 2] {, }]"}]]
}

foreach corner {ss tt ff} {
  if {$corner ni $corners} {
    verdict 0 "clock trees at $corner: corner not timed (corners $corners)"
  }
}

if {$used_flops ne {}} {
  puts "spare flops in use as registers, with the functional sinks: [join $used_flops {, }]"
}

set clock_pins [get_pins -hierarchical * -filter "is_clock==1"]
foreach mode {func shift} {
  set_mode $mode
  unset_timing_derate
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] == 0} {
      continue
    }
    set name [get_full_name $clock]
    set sinks {}
    set kinds [dict create]
    set gates 0
    foreach pin $clock_pins {
      if {$name ni [lmap reached [get_property $pin clocks] {get_full_name $reached}]} {
        continue
      }
      set kind [sink_kind $pin]
      if {$kind eq "clock gate"} {
        incr gates
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      lappend sinks [list $pin $kind [expr {[spare_fields $cell] ne {} && $cell ni $used_flops}] [expr {$cell in $used_flops}]]
      dict incr kinds $kind
    }
    set counts [lmap kind [lsort [dict keys $kinds]] {format "%s %d" $kind [dict get $kinds $kind]}]
    verdict [expr {$sinks ne {}}] [format "sinks %s %s: %d clock pins (%s), %d clock gates passed through" \
      $mode $name [llength $sinks] [expr {$counts eq {} ? "none" : [join $counts ", "]}] $gates]
    if {$sinks eq {}} {
      continue
    }

    foreach corner $corners {
      set early {}
      set late {}
      set unreached {}
      set times [dict create]
      set spare_times {}
      set function_times {}
      set used_times {}
      foreach sink $sinks {
        lassign $sink pin kind spare used
        set arrival [late_arrival $pin ${mode}_$corner $name]
        if {$arrival eq {}} {
          lappend unreached [get_full_name $pin]
          continue
        }
        dict lappend times $kind $arrival
        if {$spare} {
          lappend spare_times $arrival
        } else {
          lappend function_times $arrival
        }
        if {$used} {
          lappend used_times $arrival
        }
        if {$early eq {} || $arrival < [lindex $early 0]} {
          set early [list $arrival [get_full_name $pin]]
        }
        if {$late eq {} || $arrival > [lindex $late 0]} {
          set late [list $arrival [get_full_name $pin]]
        }
      }
      if {$unreached ne {}} {
        verdict 0 [format "tree %s %s %s: %d of %d sinks have no rising arrival, %s first" \
          $mode $corner $name [llength $unreached] [llength $sinks] [lindex $unreached 0]]
      }
      if {$late eq {}} {
        continue
      }
      set before [expr {$tree_built ? "" : ", before the clock tree"}]
      set skew [expr {[lindex $late 0] - [lindex $early 0]}]
      verdict [expr {$tree_built && [lindex $late 0] <= $insertion_limit_ps}] \
        [format "insertion %s %s %s: %.1f ps at %s (limit %.0f)%s" \
          $mode $corner $name [lindex $late 0] [lindex $late 1] $insertion_limit_ps $before]
      verdict [expr {$tree_built && $skew <= $skew_limit_ps}] \
        [format "skew %s %s %s: %.1f ps over %d sinks, from %s to %s (limit %.0f)%s" \
          $mode $corner $name $skew [llength $sinks] [lindex $early 1] [lindex $late 1] $skew_limit_ps $before]
      foreach kind [lsort [dict keys $times]] {
        puts [format "      %-10s %5d  %s" $kind [llength [dict get $times $kind]] [arrival_range [dict get $times $kind]]]
      }
      if {$spare_times ne {}} {
        set function_skew [expr {$function_times eq {} ? 0.0 : \
          [tcl::mathfunc::max {*}$function_times] - [tcl::mathfunc::min {*}$function_times]}]
        puts [format "spare flops %s %s %s: %d at %s, skew %.1f ps with them and %.1f ps without" \
          $mode $corner $name [llength $spare_times] [arrival_range $spare_times] $skew $function_skew]
      }
      if {$used_times ne {}} {
        puts [format "spare flops in use %s %s %s: %d at %s, of the functional sinks' %s" \
          $mode $corner $name [llength $used_times] [arrival_range $used_times] [arrival_range $function_times]]
      }
    }
  }
}
set_mode func

# Clock-path slew limits come only from set_max_transition -clock_path in the
# constraints, which are read as text: the timer keeps no such limit apart.
set clock_path_limits {}
dict for {mode files} $mode_sdc {
  foreach sdc $files {
    set fd [open $sdc]
    set text [read $fd]
    close $fd
    foreach command [split [string map {"\\\n" " "} $text] \n] {
      if {[regexp {^\s*set_max_transition\s+(.*)$} $command -> arguments] && [string match *-clock_path* $arguments]} {
        if {![regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> limit]} {
          verdict 0 "$sdc: cannot read the limit of set_max_transition $arguments"
          continue
        }
        lappend clock_path_limits [list $mode $limit $command]
      }
    }
  }
}

# pins of a clock network, from a net down to the register clock pins
proc clock_network_pins {net {depth 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal] || [$master isBlock] || $depth > 60} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL" && ![regexp {^ICG} [$master getName]]} {
      continue
    }
    if {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend pins {*}[clock_network_pins [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $pins
}

proc greatest_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 2 [get_pins $pin]}
  set text [string range $text [string first " " $text] end]
  set greatest 0.0
  foreach value [regexp -all -inline {[-0-9]+\.[0-9]+} $text] {
    set greatest [expr {max($greatest, $value)}]
  }
  return $greatest
}

# A level may give its own limit for every pin of its trees
# (CHECK_CLOCK_SLEW_LIMIT, in ps) where its constraints set none.
if {$clock_path_limits eq {} && [info exists ::env(CHECK_CLOCK_SLEW_LIMIT)] && $::env(CHECK_CLOCK_SLEW_LIMIT) ne ""} {
  foreach mode [dict keys $mode_sdc] {
    lappend clock_path_limits [list $mode $::env(CHECK_CLOCK_SLEW_LIMIT) "the level's tree slew limit"]
  }
}

if {$clock_path_limits eq {}} {
  puts "ok    clock-pin slew: no set_max_transition -clock_path in the constraints, so no limit is set"
} else {
  foreach entry $clock_path_limits {
    lassign $entry mode limit command
    set_mode $mode
    foreach clock [all_clocks] {
      set sources [get_property $clock sources]
      if {[llength $sources] == 0} {
        continue
      }
      set name [get_full_name $clock]
      set pins {}
      foreach source $sources {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
          lappend pins {*}[clock_network_pins [$bterm getNet]]
        }
      }
      set pins [lsort -unique $pins]
      foreach corner $corners {
        set worst 0.0
        set worst_pin ""
        foreach pin_name $pins {
          set slew [greatest_slew $pin_name ${mode}_$corner]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
          }
        }
        verdict [expr {$tree_built && $worst <= $limit}] \
          [format "clock-pin slew %s %s %s: %d pins, worst %.1f ps at %s (limit %s ps)" \
            $mode $corner $name [llength $pins] $worst $worst_pin $limit]
      }
    }
  }
  set_mode func
}

foreach reason $missing {
  puts "FAIL  missing input: $reason"
  incr failures
}
if {$failures} {
  puts "TARGETS FAIL ($failures)"
  exit 1
}
puts "TARGETS PASS"
