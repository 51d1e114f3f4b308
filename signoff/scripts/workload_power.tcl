source [file dirname [info script]]/../../flow/platform.tcl

set layout $::env(POWER_LAYOUT)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set mode_sdc $::env(POWER_SDC)
foreach input [concat [list $layout $spef $activity] $mode_sdc] {
  if {![file isfile $input]} {
    puts "Error: missing input $input"
    exit 1
  }
}

# layout, constraints and parasitics at TT
suppress_message STA 1212
set work $::env(POWER_WORK)
file mkdir $work
foreach file [corner_libraries tt] {
  # The timer gives a macro's read data, timed from the clock edge with no
  # register group behind it, no activity of its own, and every load on those
  # nets then takes none either. The copies time it as combinational, as
  # sign-off's power views do, so that the run's activity holds.
  if {[lsearch -exact $macro_libs $file] >= 0} {
    set input [open $file]
    set text [read $input]
    close $input
    set copy [file join $work [file tail $file]]
    set output [open $copy w]
    puts -nonewline $output [string map {"timing_type : rising_edge;" "timing_type : combinational;"} $text]
    close $output
    set file $copy
  }
  read_liberty $file
}
read_lefs
read_def $layout
set ::clock_tree_built 1
foreach sdc $mode_sdc {
  read_sdc $sdc
}
read_spef $spef

# every pin of a net at the net's toggle rate and duty in the workload run
set rates [dict create]
set input [open $activity]
while {[gets $input line] >= 0} {
  if {[string match #* $line] || [string match net\t* $line]} {
    continue
  }
  lassign [split $line \t] name rate duty
  dict set rates $name [list $rate $duty]
}
close $input
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && [dict exists $rates $name]} {
    sta::set_power_input_port_activity $port {*}[dict get $rates $name]
  }
}
set missing {}
set run_rate [dict create]
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $rates $name]} {
    lappend missing $name
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin {*}[dict get $rates $name]
    dict set run_rate $pin [lindex [dict get $rates $name] 0]
  }
}

# Each instance is written as sign-off writes its table, so that one grouping
# serves both. A pin left without simulated activity would take the default
# rate and is counted against the run.
set table [open $::env(POWER_TABLE) w]
set pins [open $::env(POWER_PINS) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "pin\trate\tduty"
set annotated 0
set unannotated {}
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  set name [string map {\\ {}} [get_full_name $instance]]
  puts $table [join [list $name $cell {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  set macro [string match fake* $cell]
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    lassign [get_property $pin activity] rate duty origin
    # The clock's own activity stands on the pins between a clock port and
    # its root mux, and it must agree with the run.
    if {$origin eq "clock" && [dict exists $run_rate $pin]
        && abs($rate - [dict get $run_rate $pin]) <= 0.01 * $rate} {
      set origin user
    }
    if {$origin ne "user"} {
      lappend unannotated [get_full_name $pin]
      continue
    }
    incr annotated
    if {$macro} {
      puts $pins "$name.[get_property $pin lib_pin_name]\t$rate\t$duty"
    }
  }
}
close $table
close $pins

puts "pins with simulated activity: $annotated, without: [llength $unannotated]"
puts "nets not in the run: [llength $missing] ([lrange $missing 0 9])"
if {[llength $unannotated] > 0} {
  puts "Error: no activity in $activity for [lrange $unannotated 0 9]"
  exit 1
}
report_power
