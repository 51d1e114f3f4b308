source [file dirname [info script]]/../../flow/platform.tcl

set sdc $::env(CHECK_SDC)
set kind $::env(CHECK_SDC_KIND)
set spef $::env(CHECK_SPEF)
set out $::env(CHECK_OUT)
foreach input [concat $sdc [list $spef $::env(CHECK_NETLIST)]] {
  if {![file exists $input]} {
    puts "FAIL  missing input: $input"
    exit 1
  }
}

# the kit's sequential cells as the integration notes give them, where a folder is named
set cell_liberty [expr {[info exists ::env(CHECK_CELL_LIBERTY_DIR)] ? $::env(CHECK_CELL_LIBERTY_DIR) : ""}]
foreach file [corner_libraries $::env(CHECK_CORNER)] {
  if {$cell_liberty ne "" && [string match *_SEQ_* [file tail $file]]} {
    set file $cell_liberty/[file tail $file]
  }
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design avocet_pims
read_spef $spef

# The constraints are read as sign-off reads them, with the helper and the
# clocks propagated after; the hand-off file has to carry both itself, and
# any message while it is read is a fault.
if {$kind eq "constraints"} {
  set ::clock_tree_built 1
  foreach part $sdc {
    source $part
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [string trim [sta::redirect_string_end]]
  if {$failed} {
    puts "FAIL  $sdc does not read: $message"
    exit 1
  }
  set fd [open $out.messages w]
  puts -nonewline $fd $text
  close $fd
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# loads set by the constraints are timed only once the parasitics are read again
read_spef $spef

# the constraints as the timer holds them
write_sdc -no_timestamp $out.sdc

# Each clock's port budgets count from a reference register's clock
# arrival. The constraints take the register nearest the mean at the one
# corner that is loaded, the hand-off file the one nearest it at every
# corner, so their slacks may differ by the two registers' spread; each
# reference pin's arrival is written for the comparison.
set fd [open $out.sdc]
set text [string map [list "\\\n" { }] [read $fd]]
close $fd
set references [dict create]
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin 1
}
set fd [open $out.references w]
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins [string map {[ \\[ ] \\]} $pin]]
    set report [sta::redirect_string_end]
    # A pin that the clock does not reach rising gives no spread, so the
    # comparison keeps the bare 1 ps for its clock.
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      puts $fd [list $clock $pin none none]
      continue
    }
    puts $fd [list $clock $pin $early $late]
  }
}
close $fd

# worst setup and hold slack of each clock's endpoints
set fd [open $out.slacks w]
foreach clock [all_clocks] {
  foreach delay {max min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    puts $fd [list [expr {$delay eq "max" ? "setup" : "hold"}] [get_full_name $clock] $worst]
  }
}
close $fd

# endpoints timed, setup and hold, each counted once
set fd [open $out.ends w]
foreach delay {max min} {
  set seen [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    dict set seen [get_full_name [get_property $path endpoint]] 1
  }
  puts $fd [list [expr {$delay eq "max" ? "setup" : "hold"}] [dict size $seen]]
}
close $fd
