if {[catch {

# design and constraints as sign-off read them
foreach file $::env(WORST_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(WORST_NETLIST)
link_design $::env(WORST_TOP)

# Sign-off wrote its effective SDC in ns and fF, so the session reads and
# reports in those units.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(WORST_SDC)
read_spef $::env(WORST_SPEF)

# Sign-off sets these three outside the SDC.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set dir $::env(WORST_DIR)
file mkdir $dir
set facts [open $dir/facts.tsv w]
proc fact {args} {
  puts $::facts [join $args \t]
}

proc name {object} {
  return [expr {$object eq "" ? "" : [get_full_name $object]}]
}

# One row per endpoint, each the worst hold path to it. The path ends are
# read out at once, because the next search frees them.
proc hold_ends {args} {
  set rows {}
  foreach end [find_timing_paths -path_delay min -endpoint_path_count 1 {*}$args] {
    lappend rows [list [get_property $end slack] [name [get_property $end startpoint]] \
      [name [get_property $end endpoint]] [name [get_property $end startpoint_clock]] \
      [name [get_property $end endpoint_clock]]]
  }
  return $rows
}

proc objects {names} {
  return [lmap name $names { expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]} }]
}

set every {-group_path_count 100000000}

proc report_hold {file args} {
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 {*}$args > $file
}

fact session $::env(WORST_MODE) $::env(WORST_CORNER)
set worst [lindex [lsort -real -index 0 [hold_ends -group_path_count 1]] 0]
fact design_worst {*}$worst

# fronts
foreach front $::env(WORST_FRONTS) {
  switch $front {
    crossings {
      set rows {}
      foreach {launch capture} {ck_host ck_core ck_core ck_host} {
        lappend rows {*}[hold_ends {*}$every -from [get_clocks $launch] -to [get_clocks $capture]]
      }
    }
    macros {
      set pins {}
      foreach cell [get_cells *] {
        set library_cell [get_property $cell liberty_cell]
        if {$library_cell ne "" && [get_property $library_cell is_memory]} {
          lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
      }
      set rows [hold_ends {*}$every -to $pins]
    }
    scan {
      set rows [hold_ends {*}$every -to [concat [get_pins */SI] [get_ports scan_out*]]]
    }
    default {
      error "unknown front $front"
    }
  }
  if {[llength $rows] == 0} {
    error "front $front: no timed hold endpoint"
  }
  foreach row $rows {
    fact path $front {*}$row
  }

  # Across the clocks an endpoint's worst path may start in its own domain,
  # so its worst from any launch is written too, for the comparison with sign-off.
  set ends [lsort -unique [lmap row $rows { lindex $row 2 }]]
  if {$front eq "crossings"} {
    foreach row [hold_ends {*}$every -to [objects $ends]] {
      fact end $front {*}$row
    }
  } else {
    foreach row $rows {
      fact end $front {*}$row
    }
  }

  lassign [lindex [lsort -real -index 0 $rows] 0] slack start end launch capture
  fact worst $front $slack $start $end $launch $capture
  set target [objects [list $end]]
  if {$front eq "crossings"} {
    report_hold $dir/$front.rpt -from [get_clocks $launch] -to $target
  } else {
    report_hold $dir/$front.rpt -to $target
  }
}

# hold buffers by cause
# The repair names each buffer it inserts hold<N>. They are sorted as the
# own hold check sorts them: by what they drive through repeaters (a macro
# input, a scan input), else by a min path through them between ck_host
# and ck_core, else other.
if {$::env(WORST_BUFFERS)} {
  proc pin_names {cell} {
    return [lmap pin [get_pins -of_objects $cell] { get_property $pin lib_pin_name }]
  }

  proc driven {pin {depth 0}} {
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return $found
    }
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend found port
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set type [get_property $cell ref_name]
      set library_cell [get_property $cell liberty_cell]
      if {$library_cell ne "" && [get_property $library_cell is_memory]} {
        lappend found macro
      } elseif {"CLK" in [pin_names $cell] && ![regexp {^ICG} $type]} {
        lappend found [expr {[get_property $load lib_pin_name] eq "SI" ? "scan" : "register"}]
      } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $type] && $depth < 20} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend found {*}[driven $output [expr {$depth + 1}]]
        }
      } else {
        lappend found logic
      }
    }
    return [lsort -unique $found]
  }

  proc crosses {cell} {
    set related {ck_core ck_host}
    foreach row [hold_ends -through [get_pins -of_objects $cell -filter "direction == input"] -group_path_count 1] {
      lassign $row slack start end launch capture
      if {$launch ne $capture && $launch in $related && $capture in $related} {
        return 1
      }
    }
    return 0
  }

  set cell_area 0.0
  foreach cell [get_cells *] {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell ne "" && ![get_property $library_cell is_memory]} {
      set cell_area [expr {$cell_area + [get_property $library_cell area]}]
    }
  }
  fact cell_area $cell_area

  foreach cell [get_cells hold*] {
    set type [get_property $cell ref_name]
    if {![regexp {^hold[0-9]+$} [get_full_name $cell]] || ![regexp {^(BUF|HB|DLY|CKBUF)} $type]} {
      continue
    }
    set reached {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend reached {*}[driven $output]
    }
    if {"macro" in $reached} {
      set cause macros
    } elseif {"scan" in $reached} {
      set cause scan
    } elseif {[crosses $cell]} {
      set cause crossings
    } else {
      set cause other
    }
    fact buffer [get_full_name $cell] $type [get_property [get_property $cell liberty_cell] area] $cause
  }
}

fact done
close $facts

} message]} {
  puts "Error: $message"
  exit 1
}
