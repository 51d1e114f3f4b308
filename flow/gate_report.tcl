source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)

set corners {ss ff}
read_libraries_by_scene
read_db $::env(REPORT_ODB)
set ::clock_tree_built [expr {$::env(REPORT_PROPAGATED) eq "1"}]
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_constraints [at_every_corner $::env(REPORT_SPEF)]
} else {
  read_constraints
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# macro branch heads
# Each memory's clock arrives through one cell that drives its tap buffers
# or its pins: a clock gate in release 3.1, a node buffer before. The cone
# below it holds buffers and macro clock pins alone.
proc cone_pins {inst} {
  set pins {}
  set pending [list $inst]
  while {$pending ne {}} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} {
          lappend pins $load
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          lappend pending [$load getInst]
        } else {
          return {}
        }
      }
    }
  }
  return $pins
}

proc clock_of {iterm} {
  foreach clock {ck_core ck_host} {
    if {[rising_arrival [sta_pin $iterm] func_ss $clock] ne {}} {
      return $clock
    }
  }
  return {}
}

set heads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match *_macro_node* [$inst getName]]} {
    set pins [cone_pins $inst]
    if {$pins ne {}} {
      lappend heads [list $inst $pins]
    }
  }
}

set fd [open $reports/$::env(REPORT_NAME) w]
puts $fd "# memory clock branches, [file tail $::env(REPORT_ODB)], clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $fd [format "%-52s %-20s %-7s %4s %9s %9s %9s %9s %9s %9s" head cell clock pins enable_ss \
  in_ss out_ss pins_ss ahead_ss slew_max]
foreach head $heads {
  lassign $head inst pins
  set clock [clock_of [lindex $pins 0]]
  set master [[$inst getMaster] getName]
  set gate [string match ICG* $master]
  set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
  set output [$inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
  set enable_slack NA
  if {$gate} {
    set path [lindex [find_timing_paths -to [sta_pin [$inst findITerm ENA]] -scene func_ss -path_delay max] 0]
    if {$path ne {}} {
      set enable_slack [format %.1f [get_property $path slack]]
    }
  }
  set arrivals [lmap pin $pins {rising_arrival [sta_pin $pin] func_ss $clock}]
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property [sta_pin $pin] slew_max])}]
  }
  # with ideal clocks only the enable slack means anything
  if {!$::clock_tree_built} {
    puts $fd [format "%-52s %-20s %-7s %4d %9s %9s %9s %9s %9s %9s" [$inst getName] $master $clock \
      [llength $pins] $enable_slack NA NA NA NA NA]
    continue
  }
  set ahead [expr {[mean_register_arrival $clock func_ss] - [mean $arrivals]}]
  puts $fd [format "%-52s %-20s %-7s %4d %9s %9.1f %9.1f %9.1f %9.1f %9.1f" [$inst getName] $master $clock \
    [llength $pins] $enable_slack [rising_arrival [sta_pin $input] func_ss $clock] \
    [rising_arrival [sta_pin $output] func_ss $clock] [mean $arrivals] $ahead $slew]
}
close $fd
puts [exec cat $reports/$::env(REPORT_NAME)]
