source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/spare_grid.tcl
source [file dirname [info script]]/scan_trace.tcl

set results $::env(RESULTS_DIR)
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "[file dirname $results]/final"}]
read_db $final/avocet_pims.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the clocks of each region's flops
set region_clocks $spare_channel_flops
foreach region $spare_regions {
  dict set region_clocks [lindex $region 0] [lindex $region 6]
}

# A flop's domain is the functional clock port behind its clock net. A gate
# serves the clocks of its module's flops.
set spares {}
set module_clocks [dict create]
set problems {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_([a-z]+)_x[0-9]+_y[0-9]+)_([a-z0-9_]+)$} [$inst getName] -> module region kind]} {
    continue
  }
  set domain {}
  if {[string match dff_* $kind]} {
    set net [[$inst findITerm CLK] getNet]
    set clocks [expr {$net eq "NULL" ? {} : [clock_sources $net]}]
    if {[llength $clocks] != 1} {
      lappend problems "[$inst getName]: clock pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      continue
    }
    set domain [lindex $clocks 0]
    dict lappend module_clocks $module $domain
  }
  lappend spares [list $inst $region $module $domain]
}
if {$problems ne {}} {
  foreach problem $problems {
    puts "spare list: $problem, which reaches no single functional clock port"
  }
  error "[llength $problems] spare flops without a clock domain"
}
if {$spares eq {}} {
  error "no spare cells in $final/avocet_pims.odb"
}

# An ECO level marks the spares that it took into use with their purpose,
# from its record.
set record [expr {[info exists ::env(SPARE_RECORD)] ? $::env(SPARE_RECORD) : ""}]
set purposes [dict create]
if {$record ne ""} {
  set fd [open $record]
  foreach line [split [string trim [read $fd]] \n] {
    lassign [split $line \t] name cell purpose
    dict set purposes $name $purpose
  }
  close $fd
  foreach name [dict keys $purposes] {
    if {[$block findInst $name] eq "NULL"} {
      error "$name of $record is not in $final/avocet_pims.odb"
    }
  }
}

set lines {}
foreach spare $spares {
  lassign $spare inst region module domain
  if {$domain eq {}} {
    if {[dict exists $module_clocks $module]} {
      set domain [lsort -unique [dict get $module_clocks $module]]
    } elseif {[dict exists $region_clocks $region]} {
      set domain [lindex [dict get $region_clocks $region] 0]
    } else {
      error "[$inst getName]: region $region is not in the grid and its module has no flop"
    }
  }
  lassign [$inst getLocation] x y
  set line [format "%s %s %.3f %.3f %s %s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient] $region [join $domain ,]]
  if {$record ne ""} {
    set use [expr {[dict exists $purposes [$inst getName]] ? [dict get $purposes [$inst getName]] : "-"}]
    append line " $use"
  }
  lappend lines $line
}

set out [open $::env(SPARE_LIST) w]
if {$record ne ""} {
  puts $out "# instance cell x_um y_um orientation region clock use"
} else {
  puts $out "# instance cell x_um y_um orientation region clock"
}
puts $out [join [lsort $lines] \n]
close $out
puts "spare list: [llength $lines] cells written to $::env(SPARE_LIST)[expr {$record eq "" ? "" : ", [dict size $purposes] in use"}]"
