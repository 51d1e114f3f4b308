source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/scan_trace.tcl

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS_DIR)/4_place.def"}]
set area_record $::env(RESULTS_DIR)/floorplan_area.txt

# a level's own limits, the releases' by default
proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

if {![file exists $placed_def] || ![file exists $area_record]} {
  puts "FAIL  missing input: $placed_def or $area_record"
  exit 1
}
read_lefs
read_def $placed_def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# die and utilization
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check {$die_width > $die_height && abs($core_width / $core_height - 1.6) < 0.016 && abs($die_width / $die_height - 1.6) < 0.016} \
  "core [format {%.2f x %.2f} $core_width $core_height] um and die [format {%.2f x %.2f} $die_width $die_height] um are 1.6:1 within 1%, long edges north and south"

set core_area [expr {$core_width * $core_height}]
set record [dict create]
set fd [open $area_record]
foreach line [split [read $fd] \n] {
  if {[llength $line] >= 2} {
    dict set record [lindex $line 0] [lrange $line 1 end]
  }
}
close $fd
set counted "cells and macros"
set start_area [expr {[dict get $record cell_area_um2] + [dict get $record macro_area_um2]}]
if {[dict exists $record tap_area_um2]} {
  set counted "cells, taps and macros"
  set start_area [expr {$start_area + [dict get $record tap_area_um2]}]
}
set start [expr {$start_area / $core_area}]
check {abs([dict get $record core_area_um2] - $core_area) < 1.0} \
  "core area [format %.0f $core_area] um2 is the one sized at the floorplan"

# A level with a die limit of its own names it so; the releases' limit was
# frozen with the RTL.
set die_max [limit CHECK_DIE_MAX_UM2 30150]
set die_source [expr {[limit CHECK_DIE_MAX_UM2 {}] eq {} ? "frozen with the RTL" : "limit of the level"}]
set die_area [expr {[um [$die area]] / $dbu}]
set die_limit [regsub -all {\d(?=(\d{3})+$)} [format %.0f $die_max] {&,}]
check {$die_area <= $die_max} \
  "die area [format %.1f $die_area] um2 lies inside the $die_limit um2 $die_source"

set start_target [limit CHECK_START 0.56]
set start_tolerance [limit CHECK_START_TOLERANCE 0.02]
set points [format %g [expr {100 * $start_tolerance}]]
switch -- $points {
  0.5 { set points "half a point" }
  1 { set points "one point" }
  2 { set points "two points" }
  default { set points "$points points" }
}
check {abs($start - $start_target) <= $start_tolerance} \
  "starting utilization [format %.1f [expr {100 * $start}]]% of the synthesized $counted is within $points of the [expr {[limit CHECK_START {}] eq {} ? "frozen" : "level's"}] [format %g [expr {100 * $start_target}]]%"

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    if {[$master getType] ni {CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
set placed_max [limit CHECK_PLACED_MAX 0.70]
check {$placed >= $start && $placed <= $placed_max} \
  "placed utilization [format %.1f [expr {100 * $placed}]]% lies between the start and [format %g [expr {100 * $placed_max}]]%"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check {$unplaced == 0} "every instance is placed ($unplaced are not)"

# macros: orientation, keep-outs and facing channels
set halo 1.0
set least_channel 8.0
set macro_count [dict create]
foreach master $macro_masters {
  dict set macro_count $master 0
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set low 1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set low [expr {min($low, [$pin xMin])}]
    set high [expr {max($high, [$pin xMax])}]
  }
  if {$high < $middle} {
    return west
  }
  if {$low > $middle} {
    return east
  }
  return none
}

foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_count $master]} {
    dict incr macro_count $master
  }
  set orient [$inst getOrient]
  check {$orient in {R0 MY}} "$name is $orient (R0 or MY)"

  set box [$inst getBBox]
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "$name lies inside the core"

  set side [pin_side $inst]
  if {$side eq "none"} {
    check 0 "$name has its pins on one vertical edge"
    continue
  }
  set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  set partner ""
  set gap 1e12
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= $edge} {
      set distance [expr {$edge - [$other_box xMax]}]
    } elseif {$side eq "east" && [$other_box xMin] >= $edge} {
      set distance [expr {[$other_box xMin] - $edge}]
    } else {
      continue
    }
    if {$distance < $gap} {
      set gap $distance
      set partner $other
    }
  }
  if {$partner eq ""} {
    check 0 "$name faces another macro on its $side edge"
    continue
  }
  set facing [expr {[pin_side $partner] eq ($side eq "west" ? "east" : "west")}]
  check {$facing && [um $gap] >= $least_channel} \
    "$name faces the pins of [$partner getName] across [format %.2f [um $gap]] um on its $side edge"
}
foreach master $macro_masters {
  set expected [dict get {fakeram_256x128 4 fakeram7_256x256 2 fakeram_256x64 2 fakeregfile_128x64 8 fakeregfile_64x64 8} $master]
  check {[dict get $macro_count $master] == $expected} "[dict get $macro_count $master] of $expected $master"
}

# macro rows on the floorplan's step of eight rows from the die's origin
set macro_step [expr {round(8 * $row_height * $dbu)}]
set off_step {}
foreach inst $macros {
  set y [expr {[[$inst getBBox] yMin] - [$die yMin]}]
  if {$y % $macro_step != 0} {
    lappend off_step "[$inst getName] at [format %.3f [um $y]] um"
  }
}
check {[llength $off_step] == 0} \
  "every macro starts on the [format %.2f [um $macro_step]] um step of eight rows [lrange $off_step 0 2]"

# An east-west gap between macros is a pin channel, abutting backs or at
# least 14 um wide, because the tap step leaves a shorter row without a tap.
# A macro between two others across their common height splits their gap.
set least_gap 14.0
set gaps 0
set narrow {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    set y0 [expr {max([$box yMin], [$other_box yMin])}]
    set y1 [expr {min([$box yMax], [$other_box yMax])}]
    if {$y1 <= $y0 || [$other_box xMin] < [$box xMax]} {
      continue
    }
    set split 0
    foreach middle $macros {
      set middle_box [$middle getBBox]
      if {[$middle_box xMin] >= [$box xMax] && [$middle_box xMax] <= [$other_box xMin]
          && [$middle_box yMin] <= $y0 && [$middle_box yMax] >= $y1} {
        set split 1
        break
      }
    }
    if {$split} {
      continue
    }
    incr gaps
    set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
    set channel [expr {[pin_side $inst] eq "east" && [pin_side $other] eq "west" && $gap >= $least_channel}]
    if {!$channel && $gap != 0 && $gap < $least_gap} {
      lappend narrow "[$inst getName] to [$other getName] [format %.2f $gap] um"
    }
  }
}
check {[llength $narrow] == 0} \
  "$gaps east-west gaps between macros are pin channels, abutting backs or at least [format %g $least_gap] um [lrange $narrow 0 2]"

# no cell inside a macro's keep-out
set crowding {}
set keep_out [expr {round(($halo - 0.01) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keep_out}]
  set y0 [expr {[$box yMin] - $keep_out}]
  set x1 [expr {[$box xMax] + $keep_out}]
  set y1 [expr {[$box yMax] + $keep_out}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend crowding "[$cell getName] at [$inst getName]"
    }
  }
}
check {[llength $crowding] == 0} "no cell within $halo um of a macro [lrange $crowding 0 2]"

# Taps within reach of every cell along both of its wells; a well is shared
# with the row above or below, so a tap in either row serves it.
set tap_reach 30.0
set row_pitch [expr {round($row_height * $dbu)}]
set taps [dict create]
foreach cell $cells {
  if {[[$cell getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$cell getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
proc nearest_tap {rows x} {
  global taps
  set nearest 1e12
  foreach row $rows {
    if {[dict exists $taps $row]} {
      foreach tap_x [dict get $taps $row] {
        set nearest [expr {min($nearest, abs($tap_x - $x))}]
      }
    }
  }
  return $nearest
}
set far 0
foreach cell $cells {
  if {[[$cell getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set below [nearest_tap [list $y [expr {$y - $row_pitch}]] $x]
  set above [nearest_tap [list $y [expr {$y + $row_pitch}]] $x]
  if {[um [expr {max($below, $above)}]] > $tap_reach} {
    incr far
  }
}
check {$far == 0} "every cell within $tap_reach um of a tap along both wells ($far are not)"

set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach tap_x [dict get $taps [$box yMin]] {
      if {$tap_x > [$box xMin] && $tap_x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
  }
}
check {$bare == 0} "every one of [llength [$block getRows]] row segments has a tap ($bare have none)"

# pins by edge and stretch
set die_x1 [$die xMax]
set die_y1 [$die yMax]
proc pin_place {name} {
  global die_x1 die_y1
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] == $die_y1} {
    set edge north
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $die_x1} {
    set edge east
  } else {
    set edge inside
  }
  return [list $edge [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
}

set vector_x1 0
foreach inst $macros {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram7_256x256}} {
    set vector_x1 [expr {max($vector_x1, [[$inst getBBox] xMax])}]
  }
}
set middle [expr {$die_x1 / 2}]
set slack [expr {round(2.0 * $dbu)}]
set misplaced {}
set high_layers {}
set write_x1 0
set command_x0 1e12
set command_x1 0
set read_x0 1e12
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  lassign [pin_place $name] edge x y layer
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    lappend high_layers "$name ($layer)"
  }
  set good 1
  switch -regexp -- $name {
    {^(host_in_|host_ready$)} { set good [expr {$edge eq "north" && $x < $middle + $slack}] }
    {^host_out_} { set good [expr {$edge eq "north" && $x > $middle - $slack}] }
    {^ck_host$} { set good [expr {$edge eq "north"}] }
    {^dfi[01]_wrdata} {
      set good [expr {$edge eq "south" && $x <= $vector_x1 + $slack}]
      set write_x1 [expr {max($write_x1, $x)}]
    }
    {^dfi[01]_rddata(\[|_valid)} {
      set good [expr {$edge eq "south"}]
      set read_x0 [expr {min($read_x0, $x)}]
    }
    {^dfi[01]_} {
      set good [expr {$edge eq "south" && $x > $vector_x1 - $slack}]
      set command_x0 [expr {min($command_x0, $x)}]
      set command_x1 [expr {max($command_x1, $x)}]
    }
    {^ck_core$} { set good [expr {$edge eq "south"}] }
    {^(ring_|scan_|rst_|ck_ring$|ck_scan$)} { set good [expr {$edge eq "west"}] }
    default { set good 0 }
  }
  if {!$good} {
    lappend misplaced "$name ($edge)"
  }
}
check {[llength $misplaced] == 0} "$ports signal pins on their edges and stretches [lrange $misplaced 0 4]"
check {$write_x1 < $command_x0 && $read_x0 > $command_x1} \
  "DFI write data, commands and read data lie in that order from west to east"
check {[llength $high_layers] == 0} "signal pins on M7 or below [lrange $high_layers 0 2]"

# routing layers of the flow
set top [lindex [split $signal_layers -] 1]
set bottom [lindex [split $signal_layers -] 0]
check {$top eq "M7" && $bottom in {M1 M2 M3}} "signal routing set to $signal_layers, within M1 to M7 and up to M7"
check {[lindex [split $clock_layers -] 1] eq "M7"} "clock routing set to $clock_layers, up to M7"

# scan chains
set expected_chains {ck_core 13 ck_host 2 ck_ring 1}
set chains_of [dict create ck_core 0 ck_host 0 ck_ring 0]
set in_chain [dict create]
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  incr scan_ports
  set net [$bterm getNet]
  set chain [expr {$net eq "NULL" ? {} : [chain_from $net]}]
  if {[llength $chain] == 0} {
    check 0 "scan_in\[$bit\] starts a chain"
    continue
  }
  set last [lindex $chain end]
  set end_ports [driven_ports [[$last findITerm QN] getNet]]
  set domains {}
  foreach flop $chain {
    lappend domains [clock_domain $flop]
    dict set in_chain [$flop getId] 1
  }
  set domains [lsort -unique $domains]
  check {"scan_out\[$bit\]" in $end_ports} "chain $bit ends on scan_out\[$bit\]"
  check {[llength $domains] == 1 && [lindex $domains 0] ne ""} "chain $bit of [llength $chain] flops stays in [join $domains {, }]"
  check {![is_synchronizer $last]} "chain $bit does not end on a synchronizer flop"
  if {[llength $domains] == 1 && [dict exists $chains_of [lindex $domains 0]]} {
    dict incr chains_of [lindex $domains 0]
  }
}
check {$scan_ports == 16} "$scan_ports scan_in ports for 16 chains"
dict for {domain count} $expected_chains {
  check {[dict get $chains_of $domain] == $count} "[dict get $chains_of $domain] chains in $domain, $count planned"
}

# Every flop scanned but the spare flops, which stay out of the chains; SE
# and the clock gates on scan_en.
set plain_flops 0
set spare_flops 0
set outside 0
set enable_faults 0
set gate_faults 0
set latches 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL} $master] && [regexp {^spare_[a-z]+_x[0-9]+_y[0-9]+_dff_} [$inst getName]]} {
    incr spare_flops
  } elseif {[regexp {^DFF|^DHL} $master]} {
    incr plain_flops
  } elseif {[regexp {^DLL} $master]} {
    incr latches
  } elseif {[is_scan_flop $inst]} {
    if {![dict exists $in_chain [$inst getId]]} {
      incr outside
    }
    lassign [driving_port [[$inst findITerm SE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
      incr enable_faults
    }
  } elseif {[regexp {^ICG} $master]} {
    lassign [driving_port [[$inst findITerm SE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
      incr gate_faults
    }
  }
}
check {$plain_flops == 0} "no flop without scan ($plain_flops) but the spare flops ($spare_flops)"
check {$outside == 0} "every scan flop lies on a chain ($outside do not)"
check {$enable_faults == 0} "every SE pin is driven from scan_en ($enable_faults are not)"
check {$gate_faults == 0} "every clock gate has its test enable on scan_en ($gate_faults have not)"
check {$latches == 0} "no lockup latch, since no chain crosses trees ($latches)"

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
