source [file dirname [info script]]/../flow/platform.tcl

if {[catch {

set layout $::env(CORRELATION_LAYOUT)
set spef $::env(CORRELATION_SPEF)
set sdc $::env(CORRELATION_SDC)
set liberty $::env(CORRELATION_LIBERTY)
foreach input [concat [list $layout $spef] $sdc $liberty] {
  if {![file isfile $input]} {
    error "missing input $input"
  }
}

foreach file $liberty {
  read_liberty $file
}
read_lefs
if {[string match *.def $layout]} {
  read_def $layout
} else {
  read_verilog $layout
  link_design $::env(CORRELATION_TOP)
}

# The parasitics are read before the constraints, so that the port budgets
# take their reference registers from this extraction, and again after them,
# so that the port loads reach the nets' reduced models.
read_spef $spef
set ::clock_tree_built 1
set_cmd_units -time ps -capacitance fF -resistance kohm
foreach file $sdc {
  read_sdc $file
}
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# every driver with a load must be annotated
# Unused outputs (adder carries, macro read bits) drive nets without loads or
# wires, which no extraction annotates, so only those are let through.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "cannot read the annotation report:\n$annotation"
}
set unannotated {}
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set label [string map {\\ {}} [string trim $line]]
  if {$label eq "" || [string match Found* $label]} {
    continue
  }
  set pin [get_pins -quiet $label]
  if {$pin eq ""} {
    set pin [get_ports -quiet $label]
  }
  if {$pin eq ""} {
    error "annotation report names $label, which the design does not hold"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [concat \
    [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads eq ""} {
    incr unloaded
  } else {
    lappend unannotated $label
  }
}
if {$unannotated ne {}} {
  error "[llength $unannotated] drivers with loads have no parasitics in $spef, such as [lindex $unannotated 0]"
}
if {$unloaded != $listed} {
  error "annotation report: $listed unannotated drivers, $unloaded of them read"
}

set facts [open $::env(CORRELATION_FACTS) w]
proc fact {args} {
  puts $::facts [join $args \t]
}

# a path from an unclocked input has the clock NULL
proc name {object} {
  return [expr {$object in {"" NULL} ? "" : [get_full_name $object]}]
}

proc ends {delay args} {
  set rows {}
  foreach path [find_timing_paths -path_delay $delay -endpoint_path_count 1 {*}$args] {
    lappend rows [list [format %.4f [get_property $path slack]] [name [get_property $path endpoint]] \
      [name [get_property $path startpoint]] [name [get_property $path startpoint_clock]] \
      [name [get_property $path endpoint_clock]]]
  }
  return $rows
}

proc design_worst {delay} {
  set rows [ends $delay -group_path_count 1]
  if {$rows eq {}} {
    error "no timed $delay path"
  }
  return [lindex [lsort -real -index 0 $rows] 0 0]
}

set every {-group_path_count 100000000}
fact session $::env(CORRELATION_MODE) $::env(CORRELATION_CORNER) $unloaded

# setup
if {$::env(CORRELATION_SETUP)} {
  fact worst setup [design_worst max]
  foreach row [ends max {*}$every] {
    fact end setup {*}$row
  }
}

# hold, whole design and by front
fact worst hold [design_worst min]
foreach front $::env(CORRELATION_FRONTS) {
  switch $front {
    crossings {
      set rows {}
      foreach {launch capture} {ck_host ck_core ck_core ck_host} {
        lappend rows {*}[ends min {*}$every -from [get_clocks $launch] -to [get_clocks $capture]]
      }
    }
    macros {
      set pins {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
          lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
        }
      }
      set rows [ends min {*}$every -to $pins]
    }
    scan {
      set rows [ends min {*}$every -to [concat [get_pins */SI] [get_ports scan_out*]]]
    }
    default {
      error "unknown front $front"
    }
  }
  if {$rows eq {}} {
    error "front $front: no timed hold endpoint"
  }
  foreach row $rows {
    fact end $front {*}$row
  }
}

fact done
close $facts

} message]} {
  puts "Error: $message"
  exit 1
}
