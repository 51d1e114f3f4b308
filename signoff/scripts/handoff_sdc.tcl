set work $::env(CHECK_WORK)
set handoff $::env(CHECK_HANDOFF_DIR)
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : {func shift}}]
set corners {ss ff}
set constraints [dict create func $::env(CHECK_FUNC_SDC) shift $::env(CHECK_SHIFT_SDC)]
set written [dict create func $::env(CHECK_HANDOFF_FUNC_SDC) shift $::env(CHECK_HANDOFF_SHIFT_SDC)]
set netlist $handoff/avocet_pims.v
set signoff $::env(CHECK_SIGNOFF_DIR)
set sta $::env(CHECK_STA)
set session_script [file normalize [file dirname [info script]]/sdc_slacks.tcl]
set tolerance_ps 1.0

set failures 0
proc verdict {passed message} {
  global failures
  if {$passed} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

if {$modes eq {}} {
  puts "FAIL  no mode to check"
  puts "HANDOFF SDC FAIL"
  exit 1
}
set inputs [list $netlist]
foreach mode $modes {
  lappend inputs {*}[dict get $constraints $mode] [dict get $written $mode]
}
foreach corner $corners {
  lappend inputs $handoff/avocet_pims_$corner.spef
  foreach mode $modes {
    lappend inputs $signoff/timing/$mode/[string toupper $corner]/sta.tsv
  }
}
foreach input $inputs {
  if {![file exists $input]} {
    puts "FAIL  missing input: $input"
    puts "HANDOFF SDC FAIL"
    exit 1
  }
}

# plain SDC
# The file is run in an interpreter that knows only the commands of SDC
# 2.1 and list, each as an empty stand-in; any other command, source and
# proc among them, is caught by its unknown handler.
set sdc_commands {
  current_design set_hierarchy_separator set_units
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group
  all_clocks all_inputs all_outputs all_registers current_instance get_cells get_clocks
  get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports list
}

proc stand_in {args} {
  return {}
}

proc foreign {args} {
  upvar #0 foreign_calls calls
  dict incr calls [lindex $args 0]
  return {}
}

foreach mode $modes {
  set file [dict get $written $mode]
  set reader [interp create -safe]
  foreach command [$reader eval {info commands}] {
    $reader hide $command
  }
  foreach command $sdc_commands {
    $reader alias $command stand_in
  }
  $reader alias unknown foreign
  set foreign_calls [dict create]
  set failed [catch {$reader invokehidden source $file} message]
  interp delete $reader
  set names [lsort [dict keys $foreign_calls]]
  if {$names ne {}} {
    verdict 0 "$mode: $file has commands outside SDC: [join [lmap name $names {
      format "%s (%d)" $name [dict get $foreign_calls $name]}] {, }]"
  }
  if {$failed} {
    verdict 0 "$mode: $file stops with SDC commands alone: $message"
  }
  if {$names eq {} && !$failed} {
    verdict 1 "$mode: $file holds SDC commands alone"
  }
}

# timing sessions
# At each corner the constraints and the hand-off file are timed side by
# side, in sessions of their own, on the hand-off netlist and parasitics.
proc start_session {kind sdc corner out} {
  global sta session_script netlist handoff
  array set ::env [list CHECK_SDC $sdc CHECK_SDC_KIND $kind CHECK_CORNER $corner CHECK_OUT $out \
    CHECK_NETLIST $netlist CHECK_SPEF $handoff/avocet_pims_$corner.spef]
  return [open "|$sta [list $session_script] >& [list $out.log]" w]
}

# endpoints that sign-off timed in one session, setup and hold, each counted once
proc signoff_ends {file} {
  set ends [dict create setup {} hold {}]
  set ended 0
  set fd [open $file]
  foreach line [split [read $fd] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack"} {
      dict set ends [expr {[lindex $fields 1] eq "max" ? "setup" : "hold"}] [lindex $fields 5] 1
    } elseif {[lindex $fields 0] eq "end"} {
      set ended 1
    }
  }
  close $fd
  if {!$ended} {
    return {}
  }
  return [dict map {side names} $ends {dict size $names}]
}

proc read_ends {file} {
  set fd [open $file]
  set ends [string trim [read $fd]]
  close $fd
  return [concat {*}[split $ends \n]]
}

proc read_slacks {file} {
  set slacks [dict create]
  set fd [open $file]
  foreach line [split [string trim [read $fd]] \n] {
    lassign $line side clock slack
    dict set slacks "$side $clock" $slack
  }
  close $fd
  return $slacks
}

# each clock's reference pins and their arrivals, as a session wrote them
proc read_references {file} {
  set references [dict create]
  set fd [open $file]
  foreach line [split [string trim [read $fd]] \n] {
    if {$line ne {}} {
      lassign $line clock pin early late
      if {[string is double -strict $early] && [string is double -strict $late]} {
        dict lappend references $clock [list $early $late]
      }
    }
  }
  close $fd
  return $references
}

# the greatest distance between a reference arrival of the constraints and
# one of the hand-off file, early or late, for one clock
proc reference_spread {wanted found clock} {
  if {![dict exists $wanted $clock] || ![dict exists $found $clock]} {
    return 0.0
  }
  set spread 0.0
  foreach a [dict get $wanted $clock] {
    foreach b [dict get $found $clock] {
      foreach index {0 1} {
        set spread [expr {max($spread, abs([lindex $a $index] - [lindex $b $index]))}]
      }
    }
  }
  return $spread
}

# the commands of a written SDC, continuations joined, with each reference
# pin's name left out: the pin nearest the mean arrival may differ by corner
proc read_commands {file} {
  set fd [open $file]
  set text [string map [list "\\\n" { }] [read $fd]]
  close $fd
  set commands {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] { }]
    if {$line eq {} || [string index $line 0] eq "#"} {
      continue
    }
    lappend commands [regsub -all -- {-reference_pin \[get_pins (\{[^\}]*\}|\S+)\]} $line {-reference_pin PIN}]
  }
  return [lsort $commands]
}

proc missing_from {these others} {
  set count [dict create]
  foreach command $others {
    dict incr count $command
  }
  set missing {}
  foreach command $these {
    if {[dict exists $count $command] && [dict get $count $command] > 0} {
      dict incr count $command -1
    } else {
      lappend missing $command
    }
  }
  return $missing
}

foreach mode $modes {
  foreach corner $corners {
    set scene "$mode [string toupper $corner]"
    set folder $work/$mode/$corner
    file mkdir $folder
    set sessions [dict create]
    dict set sessions constraints [start_session constraints [dict get $constraints $mode] $corner $folder/constraints]
    dict set sessions handoff [start_session handoff [dict get $written $mode] $corner $folder/handoff]
    set ran 1
    dict for {kind pipe} $sessions {
      if {[catch {close $pipe}] || ![file exists $folder/$kind.slacks] || ![file exists $folder/$kind.ends] \
          || ![file exists $folder/$kind.references]} {
        set log [open $folder/$kind.log]
        set lines [lrange [split [string trim [read $log]] \n] end-4 end]
        close $log
        verdict 0 "$scene: the $kind session stopped (log $folder/$kind.log): [join $lines { / }]"
        set ran 0
      }
    }
    if {!$ran} {
      continue
    }

    set fd [open $folder/handoff.messages]
    set messages [string trim [read $fd]]
    close $fd
    verdict [expr {$messages eq {}}] [expr {$messages eq {} ? "$scene: read back without a message" : \
      "$scene: messages while reading: [lindex [split $messages \n] 0]"}]

    set reference [read_slacks $folder/constraints.slacks]
    set measured [read_slacks $folder/handoff.slacks]
    set wanted_pins [read_references $folder/constraints.references]
    set found_pins [read_references $folder/handoff.references]
    foreach key [lsort -unique [concat [dict keys $reference] [dict keys $measured]]] {
      lassign $key side clock
      set want [expr {[dict exists $reference $key] ? [dict get $reference $key] : "absent"}]
      set got [expr {[dict exists $measured $key] ? [dict get $measured $key] : "absent"}]
      if {$want eq {} && $got eq {}} {
        verdict 1 "$scene $side $clock: no timed path with either"
      } elseif {[string is double -strict $want] && [string is double -strict $got]} {
        # The two reference registers' spread at this corner is allowed on
        # top, since one hand-off file cannot take each corner's own.
        set spread [reference_spread $wanted_pins $found_pins $clock]
        verdict [expr {abs($got - $want) <= $tolerance_ps + $spread}] \
          [format "%s %s %s: worst %.2f ps, %.2f ps from the constraints (reference registers %.2f ps apart)" \
          $scene $side $clock $got $want $spread]
      } else {
        verdict 0 "$scene $side $clock: worst [expr {$got eq {} ? "none" : $got}], [expr {$want eq {} ? "none" : $want}] from the constraints"
      }
    }

    # An endpoint that the timer leaves out shows in no worst slack, so the
    # counts of both sessions are held to sign-off's own.
    set expected [signoff_ends $signoff/timing/$mode/[string toupper $corner]/sta.tsv]
    if {$expected eq {}} {
      verdict 0 "$scene: sign-off's table $signoff/timing/$mode/[string toupper $corner]/sta.tsv ends early"
    } else {
      foreach kind {constraints handoff} {
        set counted [read_ends $folder/$kind.ends]
        foreach side {setup hold} {
          set got [dict get $counted $side]
          set want [dict get $expected $side]
          verdict [expr {$got >= $want}] [format "%s %s: %d endpoints timed with the %s, %d in sign-off" \
            $scene $side $got [expr {$kind eq "handoff" ? "hand-off file" : "constraints"}] $want]
        }
      }
    }

    set reference [read_commands $folder/constraints.sdc]
    set measured [read_commands $folder/handoff.sdc]
    set lost [missing_from $reference $measured]
    set added [missing_from $measured $reference]
    verdict [expr {$lost eq {} && $added eq {}}] [format "%s: %d constraints as the timer holds them, %d missing and %d added" \
      $scene [llength $reference] [llength $lost] [llength $added]]
    foreach {label commands} [list missing $lost added $added] {
      foreach command [lrange $commands 0 2] {
        puts "      $label: [string range $command 0 199]"
      }
    }
  }
}

puts [expr {$failures == 0 ? "HANDOFF SDC PASS" : "HANDOFF SDC FAIL"}]
exit [expr {$failures > 0}]
