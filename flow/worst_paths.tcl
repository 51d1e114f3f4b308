source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set final $::env(FINAL_DIR)
set handoff $::env(HANDOFF_DIR)
set report $::env(WORST_REPORT)
set count $::env(WORST_COUNT)
set signoff [expr {[info exists ::env(WORST_SIGNOFF)] ? $::env(WORST_SIGNOFF) : ""}]
set_thread_count $::env(THREADS)

set corners {ss tt ff}
set layout $final/avocet_pims.odb
if {![file exists $layout]} {
  set layout $final/avocet_pims.def
}
set parasitics [dict create]
foreach corner $corners {
  dict set parasitics $corner $handoff/avocet_pims_$corner.spef
}
foreach input [concat [list $layout] [dict values $parasitics] {*}[dict values $mode_sdc]] {
  if {![file isfile $input]} {
    puts "Error: missing input $input"
    exit 1
  }
}

# layout, constraints and hand-off parasitics
read_libraries_by_scene
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_lefs
  read_def $layout
}
set ::clock_tree_built 1
read_constraints $parasitics
# Reports and path figures are read in ps, whatever unit the constraints set.
set_cmd_units -time ps
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc pin_or_port {name} {
  set pin [get_pins -quiet [escaped $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [escaped $name]]
  }
  return $pin
}

proc is_output {name} {
  set pin [get_pins -quiet [escaped $name]]
  if {$pin eq ""} {
    return [expr {[get_property [get_ports [escaped $name]] direction] eq "input"}]
  }
  return [expr {[get_property $pin direction] eq "output"}]
}

# centre of a pin's cell in um, or {} for a port
proc cell_place {name} {
  global block dbu
  set inst [$block findInst [file dirname $name]]
  if {$name eq [file tail $name] || $inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The report names a register end by its cell and a macro end by its pin.
proc is_end_pin {pin end} {
  set cell [file dirname $pin]
  return [expr {$cell eq $end || ($cell ne "." && $cell eq [file dirname $end])}]
}

# Each path is taken apart from the timer's expanded report: the launch
# and capture clock latencies, the data path's cell and wire delays, and
# the closing lines. Times are in ns as printed.
proc read_path {text} {
  set path [dict create launch_latency {} capture_latency {} crpr 0.0 uncertainty 0.0 check {} \
    external {} arrival {} slack {} cells {} wire 0.0 cell 0.0 places {} start_cell {} end_cell {} limit {}]
  set section launch
  set edge {}
  set launch_time {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      dict set path start $name
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {[regexp {clocked by (\S+)\)} $line -> clock]} {
      dict set path [expr {[dict exists $path launch_clock] ? "capture_clock" : "launch_clock"}] $clock
    } elseif {[regexp {^Path Group: (.*)$} $line -> group]} {
      dict set path group $group
    } elseif {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock]} {
      set edge $time
    } elseif {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+(max_delay|min_delay)$} $line -> delay time kind]} {
      dict set path limit [list $kind $delay]
      set edge $time
    } elseif {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+[\^v] (\S+) \((\S+)\)$} $line -> delay time pin cell]} {
      if {$section eq "launch"} {
        if {$pin eq [dict get $path start] || [is_end_pin $pin [dict get $path start]]} {
          dict set path launch_latency [expr {$edge eq {} ? 0.0 : $time - $edge}]
          dict set path start_cell $cell
          set launch_time $time
          set section data
          if {$cell eq "in"} {
            dict set path launch_latency {}
            dict lappend path cells [list $pin $cell 0.0]
          }
        }
      } elseif {$section eq "data"} {
        if {[is_output $pin]} {
          dict set path cell [expr {[dict get $path cell] + $delay}]
          dict lappend path cells [list $pin $cell $delay]
          dict lappend path places [cell_place $pin]
        } else {
          dict set path wire [expr {[dict get $path wire] + $delay}]
          dict set path end_cell $cell
        }
      } elseif {$section eq "capture" && [dict get $path capture_latency] eq {} && [is_end_pin $pin [dict get $path end]]} {
        dict set path capture_latency [expr {$time - $edge}]
      }
    } elseif {$section eq "data" && [regexp {([-0-9.]+)\s+data arrival time} $line -> time]} {
      dict set path arrival $time
      dict set path data [expr {$time - ($launch_time eq {} ? 0.0 : $launch_time)}]
      set section capture
    } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
      dict set path crpr $delay
    } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> delay]} {
      dict set path uncertainty $delay
    } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+(library setup time|library hold time|clock gating setup time|clock gating hold time|recovery time|removal time)} $line -> delay kind]} {
      dict set path check [list $kind $delay]
    } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+output external delay} $line -> delay]} {
      dict set path external $delay
    } elseif {[regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      dict set path slack $slack
    }
  }
  return $path
}

proc ps {value} {
  return [expr {$value eq {} ? "-" : [format "%.1f" $value]}]
}

# the span of the path's cells, as the box around their centres
proc span {places} {
  set xs {}
  set ys {}
  foreach place $places {
    if {$place ne {}} {
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
    }
  }
  if {$xs eq {}} {
    return "-"
  }
  return [format "x %.1f to %.1f, y %.1f to %.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# the worst paths of a scene, one to an endpoint, worst first
proc worst_ends {scene delay number} {
  set rows {}
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count $number \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$number - 1}]]
}

proc path_text {scene delay start end} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $delay -from [pin_or_port $start] -to [pin_or_port $end] \
      -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4
  }
  return $text
}

proc write_path {fd number path} {
  set data [dict get $path data]
  set share [expr {$data > 0 ? 100.0 * [dict get $path wire] / $data : 0.0}]
  set skew {}
  if {[dict get $path launch_latency] ne {} && [dict get $path capture_latency] ne {}} {
    set skew [expr {[dict get $path capture_latency] - [dict get $path launch_latency]}]
  }
  set logic [expr {[llength [dict get $path cells]] - 1}]
  puts $fd [format "%d. slack %s ps, %s to %s" $number [ps [dict get $path slack]] \
    [expr {[dict exists $path launch_clock] ? [dict get $path launch_clock] : "-"}] \
    [expr {[dict exists $path capture_clock] ? [dict get $path capture_clock] : "-"}]]
  puts $fd "   start    [dict get $path start] ([dict get $path start_cell])"
  puts $fd "   end      [dict get $path end] ([dict get $path end_cell])"
  puts $fd [format "   clocks   launch latency %s, capture latency %s, skew %s, crpr %s, uncertainty %s ps" \
    [ps [dict get $path launch_latency]] [ps [dict get $path capture_latency]] [ps $skew] \
    [ps [dict get $path crpr]] [ps [dict get $path uncertainty]]]
  set closing {}
  if {[dict get $path check] ne {}} {
    lappend closing "[lindex [dict get $path check] 0] [ps [lindex [dict get $path check] 1]] ps"
  }
  if {[dict get $path external] ne {}} {
    lappend closing "output delay [ps [dict get $path external]] ps"
  }
  if {[dict get $path limit] ne {}} {
    lappend closing "[lindex [dict get $path limit] 0] [ps [lindex [dict get $path limit] 1]] ps"
  }
  puts $fd [format "   data     arrival %s ps, path %s ps: cells %s ps, wires %s ps (%.1f%%), %d stages after the start; [join $closing {, }]" \
    [ps [dict get $path arrival]] [ps $data] [ps [dict get $path cell]] [ps [dict get $path wire]] $share $logic]
  puts $fd "   span     [span [dict get $path places]] um"
  set stages {}
  foreach cell [dict get $path cells] {
    lassign $cell pin type delay
    lappend stages "[regsub {_ASAP7_75t} $type {}] [ps $delay]"
  }
  puts $fd "   cells    [join $stages {, }]"
}

# sign-off's worst slacks of a mode and corner, where its run folder is given
proc signoff_worst {mode corner delay} {
  global signoff
  set file $signoff/timing/$mode/[string toupper $corner]/sta.tsv
  if {$signoff eq "" || ![file isfile $file]} {
    return "-"
  }
  set fd [open $file]
  set worst {}
  foreach line [split [read $fd] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq $delay} {
      set worst [format "%.1f" [expr {[lindex $fields 2] * 1000.0}]]
    }
  }
  close $fd
  return $worst
}

set sections {}
foreach mode $modes {
  lappend sections [list setup $mode ss max $count] [list hold $mode ff min $count] \
    [list hold $mode ss min 1] [list hold $mode tt min 1]
}

set fd [open $report.new w]
puts $fd "worst paths of [file normalize $layout]"
puts $fd "parasitics [file normalize [dict get $parasitics ss]]"
puts $fd ""
puts $fd [format "%-6s %-6s %-4s %10s %10s  %s" check mode corner slack signoff endpoint]
set texts {}
foreach section $sections {
  lassign $section check mode corner delay number
  set_mode $mode
  set scene ${mode}_$corner
  set ends [worst_ends $scene $delay $number]
  if {$ends eq {}} {
    puts "Error: $scene: no timed $delay path"
    exit 1
  }
  set paths {}
  foreach row $ends {
    lassign $row slack start end
    set text [path_text $scene $delay $start $end]
    lappend paths [read_path $text] $text
  }
  dict set texts $section $paths
  lassign [lindex $ends 0] slack start end
  puts $fd [format "%-6s %-6s %-4s %10s %10s  %s" $check $mode $corner [ps $slack] \
    [signoff_worst $mode $corner $delay] $end]
}
set_mode func

foreach section $sections {
  lassign $section check mode corner delay number
  puts $fd "\n$check, $mode mode, [string toupper $corner]\n"
  set index 0
  foreach {path text} [dict get $texts $section] {
    write_path $fd [incr index] $path
    puts $fd ""
  }
}

foreach section $sections {
  lassign $section check mode corner delay number
  puts $fd "\nworst $check path, $mode mode, [string toupper $corner]\n"
  puts $fd [string trim [lindex [dict get $texts $section] 1]]
}
close $fd
file rename -force $report.new $report
