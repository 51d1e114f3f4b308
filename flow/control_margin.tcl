source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/spare_grid.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "[file dirname $results]/final"}]
file mkdir $reports $final
set_thread_count $::env(THREADS)

set corners {ss tt ff}
read_libraries_by_scene
read_db $results/7_eco.odb
set ::clock_tree_built 1
read_constraints [at_every_corner $results/7_eco.spef]
set_wire_values
set block [ord::get_db_block]

# Control endpoints under the margin get faster cells on their worst path:
# RVT to LVT first, LVT to SLVT in a later round. The kit's flavors share
# one footprint and pin layout, so the routed wires stand as they are. A
# cell whose every hold path has less than the hold floor keeps its flavor.
set setup_target 100.0
set hold_floor 20.0

# Database names keep the netlist's escapes before brackets.
proc is_control {name} {
  global control_units
  set name [string map {\\ {}} $name]
  foreach pattern $control_units {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc control_pins {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || ![is_control [$inst getName]]} {
      continue
    }
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
      lappend pins [sta_pin $data]
    }
  }
  return $pins
}

proc setup_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -scene func_ss -path_delay max] 0]
  return [expr {$path eq {} ? 1e9 : [get_property $path slack]}]
}

proc hold_slack {pin} {
  set worst 1e9
  foreach scene {func_ff shift_ff func_tt shift_tt} {
    set_mode [lindex [split $scene _] 0]
    foreach path [find_timing_paths -through $pin -scene $scene -path_delay min] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  set_mode func
  return $worst
}

proc faster {master_name} {
  if {[regsub {_ASAP7_75t_R$} $master_name _ASAP7_75t_L name]} {
    return $name
  }
  if {[regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL name]} {
    return $name
  }
  return {}
}

# Both modes hold scan_en constant, so repair never saw the slew of its
# tree, while sign-off's slew check does. With the case analysis lifted,
# drivers of pins within 5% of the kit's 320 ps at SS get a faster flavor.
set slew_limit 304.0
proc slew_violators {} {
  global reports
  set pins {}
  foreach mode {func shift} {
    set_mode $mode
    report_check_types -max_slew -scene ${mode}_ss -violators > $reports/margin_slew_$mode.txt
    set fd [open $reports/margin_slew_$mode.txt]
    foreach line [split [read $fd] \n] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
        lappend pins $pin
      }
    }
    close $fd
  }
  set_mode func
  return [lsort -unique $pins]
}

set scan_enable [get_ports scan_en]
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  unset_case_analysis $scan_enable
  set_max_transition $slew_limit [current_design]
}
set fd [open $reports/control_margin.txt w]
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    if {[string first / $name] < 0} {
      continue
    }
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set iterm [[$block findInst $inst_name] findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] $driver
    }
  }
  puts [format "margin: slew round %d, %d drivers near their limit" $round [dict size $drivers]]
  set changed 0
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set twin [faster [[$inst getMaster] getName]]
    if {$twin eq {} || [$inst isDoNotTouch] || [hold_slack [sta_pin $driver]] < $hold_floor} {
      continue
    }
    puts $fd "slew $name [[$inst getMaster] getName] $twin"
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr slew_swaps
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
# the kit's own limits rule again
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value $scan_enable
  set_max_transition 1000 [current_design]
}
puts "margin: $slew_swaps drivers swapped for slew"

set_mode func
set pins [control_pins]
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach pin $pins {
    set slack [setup_slack $pin]
    if {$slack < $setup_target} {
      lappend short [list $pin $slack]
    }
  }
  puts [format "margin: round %d, %d control endpoints under %.0f ps" $round [llength $short] $setup_target]
  if {$short eq {}} {
    break
  }
  set changed 0
  foreach entry [lsort -real -index 1 $short] {
    lassign $entry pin slack
    set path [lindex [find_timing_paths -to $pin -scene func_ss -path_delay max] 0]
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set pin_name [get_full_name $point_pin]
      if {[get_property $point_pin direction] ne "output" || [string first / $pin_name] < 0} {
        continue
      }
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        continue
      }
      set twin [faster [[$inst getMaster] getName]]
      if {$twin eq {} || ($round == 1 && [string match *_SL $twin])} {
        continue
      }
      if {[hold_slack $point_pin] < $hold_floor} {
        continue
      }
      set old [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      puts $fd "[get_full_name $pin] [$inst getName] $old $twin"
      incr swapped
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
close $fd
set left 0
foreach pin $pins {
  if {[setup_slack $pin] < $setup_target} {
    incr left
  }
}
puts [format "margin: %d cells swapped to a faster flavor, %d control endpoints still under %.0f ps" $swapped $left $setup_target]

set stage margin
set stage_odb 8_margin.odb
source [file dirname [info script]]/final.tcl
