source [file dirname [info script]]/../../flow/platform.tcl

set layout $::env(CHECK_LAYOUT)
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {ss tt ff}}]
set mode_sdc [dict create func $::env(CHECK_FUNC_SDC) shift $::env(CHECK_SHIFT_SDC)]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set work $::env(CHECK_WORK)
file mkdir $work
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

set failures 0
set missing {}
proc verdict {passed message} {
  global failures
  if {$passed} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

foreach input [concat [list $layout] {*}[dict values $mode_sdc]] {
  if {![file exists $input]} {
    puts "FAIL  missing input: $input"
    exit 1
  }
}

# design
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_lefs
  read_def $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc area_um2 {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [$master getName]]
}

# state of the layout
# A built tree drives most register clock pins from buffers or inverters;
# before the tree they hang on the root muxes and the clock gates.
set clock_pins 0
set buffered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [regexp {^ICG} [$master getName]] || [$clock getNet] eq "NULL"} {
    continue
  }
  incr clock_pins
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
    incr buffered
  }
}
set tree_built [expr {$clock_pins > 0 && $buffered > $clock_pins / 2}]
if {!$tree_built} {
  lappend missing "no clock tree in $layout ($buffered of $clock_pins register clock pins behind a tree buffer)"
}

set signal_nets 0
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
set routed [expr {$signal_nets > 0 && $wired == $signal_nets}]

# libraries, modes and scenes
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
}
foreach mode [dict keys $mode_sdc] {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
  }
}
# Port delays count from the mean clock arrival once the tree is built, as
# in sign-off, or every input's hold would be judged against an ideal launch.
set ::clock_tree_built 1
dict for {mode files} $mode_sdc {
  foreach sdc $files {
    read_sdc -mode $mode $sdc
  }
}

# parasitics
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work/extracted.spef
  read_spef $work/extracted.spef
  set parasitics "extracted from the routed layout"
} else {
  set_wire_values
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  lappend missing "$layout is not routed ($wired of $signal_nets signal nets have wires) and no SPEF was given"
}

if {$tree_built} {
  foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    foreach clock [all_clocks] {
      if {[llength [get_property $clock sources]] > 0} {
        set_propagated_clock $clock
      }
    }
  }
}
set_mode func

puts "layout $layout: [expr {$tree_built ? {clock tree built} : {ideal clocks}}], parasitics $parasitics"
