source [file dirname [info script]]/../flow/platform.tcl
source [file dirname [info script]]/../flow/session.tcl

if {[catch {

set layout $::env(TIMER_LAYOUT)
set signoff $::env(TIMER_SIGNOFF)
set tolerance_ps $::env(TIMER_TOLERANCE_PS)
set corners {ss tt ff}
set fronts {
  {setup func SS} {setup shift SS} {hold func TT} {hold func FF} {hold shift TT} {hold shift FF}
}

set parasitics [dict create]
foreach corner $corners {
  dict set parasitics $corner $signoff/parasitics/[string toupper $corner].spef
}
set inputs [concat [list $layout] [dict values $parasitics] {*}[dict values $mode_sdc]]
foreach mode $modes {
  foreach corner $corners {
    lappend inputs $signoff/timing/$mode/[string toupper $corner]/sta.tsv $signoff/timing/$mode/[string toupper $corner]/sta.tcl
  }
}
foreach input $inputs {
  if {![file isfile $input]} {
    error "missing input $input"
  }
}

# sign-off's worst endpoint of a front and its slack in ps
proc signoff_worst {file side} {
  set worst {}
  set ended 0
  set fd [open $file]
  foreach line [split [read $fd] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
      set slack [expr {[lindex $fields 4] * 1000.0}]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [lindex $fields 5]]
      }
    } elseif {[lindex $fields 0] eq "end"} {
      set ended 1
    }
  }
  close $fd
  if {!$ended || $worst eq {}} {
    error "$file holds no whole table of $side slacks"
  }
  return $worst
}

# The constraints take the variables that sign-off gave them, less the
# corner and its role, which a session of several corners cannot hold.
set mode_variables [dict create]
foreach mode $modes {
  set fd [open $signoff/timing/$mode/SS/sta.tcl]
  set text [read $fd]
  close $fd
  if {![regexp -line {^set ::so::vars (.*)$} $text -> words]} {
    error "$signoff/timing/$mode/SS/sta.tcl names no variables"
  }
  set values [dict create]
  foreach {name value} [subst $words] {
    if {$name ni {SIGNOFF_CORNER SIGNOFF_ROLE}} {
      dict set values $name $value
    }
  }
  dict set mode_variables $mode $values
}
set ::env(MODE_VARS) $mode_variables

# the flow's own session on sign-off's parasitics
read_libraries_by_scene
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_lefs
  read_def $layout
}
set ::clock_tree_built 1
read_constraints $parasitics

proc pin_of {name} {
  set escaped [string map {\[ \\\[ \] \\\]} $name]
  set pin [get_pins -quiet $escaped]
  if {$pin eq ""} {
    set pin [get_ports -quiet $escaped]
  }
  if {$pin eq ""} {
    error "the layout holds no pin or port $name"
  }
  return $pin
}

proc flow_worst {scene delay args} {
  set worst {}
  foreach path [find_timing_paths -scene $scene -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq {}} {
    error "scene $scene: no timed $delay path $args"
  }
  return $worst
}

set rows {}
set failures {}
foreach front $fronts {
  lassign $front check mode corner
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set scene ${mode}_[string tolower $corner]
  set_mode $mode
  lassign [signoff_worst $signoff/timing/$mode/$corner/sta.tsv $side] signoff_slack endpoint
  lassign [flow_worst $scene $side -to [pin_of $endpoint]] at_endpoint
  lassign [flow_worst $scene $side] flow_slack flow_endpoint
  set label "$check, $mode, $corner"
  foreach {what value} [list "at sign-off's endpoint" $at_endpoint "worst" $flow_slack] {
    if {abs($value - $signoff_slack) > $tolerance_ps} {
      lappend failures [format "%s: the flow's %s %+.1f ps, sign-off %+.1f ps" $label $what $value $signoff_slack]
    }
  }
  set worst_cell [format "%+.1f" $flow_slack]
  if {$flow_endpoint ne $endpoint} {
    append worst_cell " at ``$flow_endpoint``"
  }
  lappend rows [list $label "``$endpoint``" [format "%+.1f" $signoff_slack] [format "%+.1f" $at_endpoint] \
    $worst_cell [format "%+.2f" [expr {$at_endpoint - $signoff_slack}]]]
}
set_mode func

set lines {}
lappend lines ".. list-table:: Sign-off's worst endpoint of each front, and the flow's session on the same parasitics (ps)" \
  "   :header-rows: 1" "   :widths: 18 40 10 10 12 10" ""
foreach row [concat [list {Front {Sign-off's endpoint} Sign-off {Flow, there} {Flow, worst} Difference}] $rows] {
  lappend lines "   * - [lindex $row 0]"
  foreach cell [lrange $row 1 end] {
    lappend lines "     - $cell"
  }
}
set table [join $lines \n]
puts $table
if {[info exists ::env(TIMER_OUT)] && $::env(TIMER_OUT) ne ""} {
  set fd [open $::env(TIMER_OUT) w]
  puts $fd $table
  close $fd
}
foreach failure $failures {
  puts "FAIL  $failure (tolerance $tolerance_ps ps)"
}
if {$failures ne {}} {
  puts "TIMER CORRELATION FAIL"
  exit 1
}
puts "TIMER CORRELATION PASS"

} message]} {
  puts "Error: $message"
  puts "TIMER CORRELATION FAIL"
  exit 1
}
