source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set_thread_count $::env(THREADS)

# setup and hold at every corner of the endpoints behind the change, on one
# database with its extraction
set corners {ss tt ff}
read_libraries_by_scene
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_constraints [at_every_corner $::env(REPORT_SPEF)]
set_wire_values

proc worst_slack {pin scene delay} {
  set path [lindex [find_timing_paths -to $pin -scene $scene -path_delay $delay] 0]
  if {$path eq {}} {
    return none
  }
  return [format %.1f [get_property $path slack]]
}

set fd [open $::env(ENDPOINTS)]
set lines [split [string trim [read $fd]] \n]
close $fd

set out [open $::env(REPORT_TABLE) w]
puts $out "endpoint\tgroup\tmode\tsetup_ss\tsetup_tt\tsetup_ff\thold_ss\thold_tt\thold_ff"
foreach line $lines {
  lassign [split $line \t] name group
  set pin [get_pins [string map {\[ \\\[ \] \\\]} $name]]
  set mode [expr {[string match */SI $name] || [string match */SE $name] ? "shift" : "func"}]
  set row [list $name $group $mode]
  foreach delay {max min} {
    foreach corner $corners {
      lappend row [worst_slack $pin ${mode}_$corner $delay]
    }
  }
  puts $out [join $row \t]
}
close $out

# latest arrival at SS of each pin that the change cut, with the path to it
set fd [open $::env(CUTS)]
set cuts [split [string trim [read $fd]] \n]
close $fd
set out [open $::env(REPORT_CUTS) w]
foreach name $cuts {
  set pin [get_pins [string map {\[ \\\[ \] \\\]} $name]]
  report_checks -through $pin -scene func_ss -path_delay max -fields {input_pins cap slew} > $::env(REPORT_CUTS).path
  set path_fd [open $::env(REPORT_CUTS).path]
  set text [read $path_fd]
  close $path_fd
  set arrival none
  foreach line [split $text \n] {
    if {[regexp {([-0-9.]+) [v^] (\S+) } $line -> time at] && $at eq $name} {
      set arrival $time
    }
  }
  puts $out "arrival at $name: $arrival"
  puts $out $text
}

# the worst path from each used spare flop
file delete -force $::env(REPORT_CUTS).path
set fd [open $::env(SPARES)]
foreach line [split [string trim [read $fd]] \n] {
  set name [lindex [split $line \t] 0]
  if {[string match *_dff_* $name]} {
    set paths [find_timing_paths -from [get_pins $name/CLK] -scene func_ss -path_delay max]
    if {$paths eq {}} {
      puts $out "worst path from $name: none"
    } else {
      puts $out "worst path from $name: [format %.1f [get_property [lindex $paths 0] slack]]"
      report_checks -from [get_pins $name/CLK] -scene func_ss -path_delay max -fields {input_pins cap slew} >> $::env(REPORT_CUTS).path
    }
  }
}
close $fd
if {[file exists $::env(REPORT_CUTS).path]} {
  set path_fd [open $::env(REPORT_CUTS).path]
  puts $out [read $path_fd]
  close $path_fd
}
close $out
file delete -force $::env(REPORT_CUTS).path
