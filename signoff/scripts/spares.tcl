source [file dirname [info script]]/../../flow/platform.tcl
source [file dirname [info script]]/spare_common.tcl

set failures 0
proc verdict {passed message} {
  global failures
  if {$passed} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "SPARES FAIL ($failures)"
    exit 1
  }
  puts "SPARES PASS"
  exit 0
}

# The database is read rather than the DEF, which keeps neither dont_touch
# nor the FIRM status.
set layout $::env(CHECK_SPARE_DB)
set reference [expr {[info exists ::env(CHECK_SPARE_REFERENCE)] ? $::env(CHECK_SPARE_REFERENCE) : ""}]
set record [expr {[info exists ::env(CHECK_SPARE_USED)] ? $::env(CHECK_SPARE_USED) : ""}]
set work $::env(CHECK_WORK)
file mkdir $work

# A level laid out afresh with its spares has no level without them, so its
# chains are held to its synthesized flops and to the planned chains.
set synthesized [expr {[info exists ::env(CHECK_SPARE_SYNTHESIZED)] ? $::env(CHECK_SPARE_SYNTHESIZED) : ""}]
set chain_plan [file dirname [info script]]/../../flow/scan_stitch.tcl
if {$reference ne ""} {
  set chain_inputs [list $reference]
} elseif {$synthesized ne ""} {
  set chain_inputs [list $synthesized $chain_plan]
} else {
  set chain_inputs {}
  verdict 0 "chains: neither a level without spares nor a synthesized netlist to compare with"
}
foreach input [concat [list $layout] $chain_inputs [expr {$record eq "" ? {} : [list $record]}]] {
  if {![file exists $input]} {
    verdict 0 "missing input: $input"
  }
}
if {![string match *.odb $layout]} {
  verdict 0 "$layout is not a database"
}
if {$failures} {
  finish
}
read_db $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The ECO record lists each spare in use, one a line: instance, cell,
# purpose and place (um), tab-separated.
set listed [dict create]
if {$record ne ""} {
  set fd [open $record]
  foreach line [split [read $fd] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] name cell purpose place
    dict set listed $name [list $cell $purpose $place]
  }
  close $fd
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Every offender goes to the log on a line of its own, after the verdict
# that names the first three.
proc detail {item entries} {
  foreach entry $entries {
    puts "  $item: $entry"
  }
}

proc first_of {names} {
  return [expr {[llength $names] > 3 ? "[join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more" : [join $names {, }]}]
}

# names
set modules [dict create]
set places [dict create]
set misnamed {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_count
  set fields [spare_fields $name]
  if {$fields eq {} || ![dict exists $spare_kind_cells [lindex $fields 3]] \
    || ![dict exists $spare_region_clocks [lindex $fields 0]]} {
    lappend misnamed $name
    continue
  }
  lassign $fields region x y kind
  dict lappend modules spare_${region}_x${x}_y${y} [list $kind $inst]
  dict set places spare_${region}_x${x}_y${y} [list $region $x $y]
}
verdict [expr {$misnamed eq {}}] [format "spare names: %d of %d cells named spare_<region>_x<X>_y<Y>_<kind> with a region and kind of the grid%s" \
  [expr {$spare_count - [llength $misnamed]}] $spare_count \
  [expr {$misnamed eq {} ? "" : ", not [first_of $misnamed]"}]]
detail "spare names" $misnamed
if {[dict size $modules] == 0} {
  verdict 0 "spare modules: none in $layout"
  finish
}

set wrong_cell {}
foreach {module members} $modules {
  foreach member $members {
    lassign $member kind inst
    if {[[$inst getMaster] getName] ne [dict get $spare_kind_cells $kind]} {
      lappend wrong_cell "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
}
verdict [expr {$wrong_cell eq {}}] [format "spare cells: every kind on its cell%s" \
  [expr {$wrong_cell eq {} ? "" : ", except [first_of $wrong_cell]"}]]
detail "spare cells" $wrong_cell

# every module complete: each kind of the grid once, and at most one flop of the region's second clock
set incomplete {}
foreach {module members} $modules {
  set required [spare_required_kinds]
  set optional [spare_optional_kinds [lindex [dict get $places $module] 0]]
  set present [lsort [lmap member $members {lindex $member 0}]]
  set missing_kinds {}
  foreach kind $required {
    if {$kind ni $present} {
      lappend missing_kinds $kind
    }
  }
  set extra_kinds {}
  foreach kind [lsort -unique $present] {
    set count [llength [lsearch -all $present $kind]]
    if {($kind ni $required && $kind ni $optional) || $count > 1} {
      lappend extra_kinds "$kind x$count"
    }
  }
  if {$missing_kinds ne {} || $extra_kinds ne {}} {
    lappend incomplete "$module (missing [expr {$missing_kinds eq {} ? "none" : $missing_kinds}], extra [expr {$extra_kinds eq {} ? "none" : $extra_kinds}])"
  }
}
verdict [expr {$incomplete eq {}}] [format "spare modules complete: %d of %d hold their region's kinds%s" \
  [expr {[dict size $modules] - [llength $incomplete]}] [dict size $modules] \
  [expr {$incomplete eq {} ? "" : ", not [first_of $incomplete]"}]]
detail "spare modules complete" $incomplete

# placement: FIRM, on adjacent rows no more than its region's, at the origin of the name
set misplaced {}
set boxes [dict create]
foreach {module members} $modules {
  lassign [dict get $places $module] region x y
  set rows {}
  set unfirm 0
  set box {}
  foreach member $members {
    set inst [lindex $member 1]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      incr unfirm
    }
    set cell [$inst getBBox]
    lappend rows [$cell yMin]
    if {$box eq {}} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  }
  dict set boxes $module $box
  set rows [lsort -integer -unique $rows]
  set row_height [[[lindex $members 0 1] getMaster] getHeight]
  set problems {}
  if {$unfirm} {
    lappend problems "$unfirm cells not FIRM"
  }
  set most [expr {[dict exists $spare_region_rows $region] ? [dict get $spare_region_rows $region] : 2}]
  if {[llength $rows] > $most || [lindex $rows end] - [lindex $rows 0] != ([llength $rows] - 1) * $row_height} {
    lappend problems "[llength $rows] rows"
  }
  set dx [expr {[lindex $box 0] / $dbu - $x}]
  set dy [expr {[lindex $box 1] / $dbu - $y}]
  if {abs($dx) > $spare_origin_tolerance + 0.001 || abs($dy) > $spare_origin_tolerance + 0.001} {
    lappend problems [format "corner at %.2f %.2f" [expr {[lindex $box 0] / $dbu}] [expr {[lindex $box 1] / $dbu}]]
  }
  if {$problems ne {}} {
    lappend misplaced "$module ([join $problems {, }])"
  }
}
verdict [expr {$misplaced eq {}}] [format "spare modules placed: %d of %d FIRM on adjacent rows at their origin%s" \
  [expr {[dict size $modules] - [llength $misplaced]}] [dict size $modules] \
  [expr {$misplaced eq {} ? "" : ", not [first_of $misplaced]"}]]
detail "spare modules placed" $misplaced

# A spare is in use when an input other than a flop's clock has left its
# module's tie net, or an output drives a net.
proc in_use {module kind inst} {
  if {$kind eq "tie_low"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne "${module}_low"} {
        return 1
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

# farthest pin that a cell's outputs drive, Manhattan from the cell's centre
proc reach_of {inst} {
  global dbu
  set cell [$inst getBBox]
  set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
    }
  }
  return [expr {$far / $dbu}]
}

# Spares in use must be exactly those of the ECO record, each on its cell and
# at its place. The rules on ties, outputs and dont_touch then apply to the others.
set used [dict create]
if {$record ne ""} {
  set unlisted {}
  set idle {}
  set changed {}
  set members_by_name [dict create]
  set used_modules [dict create]
  foreach {module members} $modules {
    foreach member $members {
      lassign $member kind inst
      dict set members_by_name [$inst getName] [list $module $kind $inst]
      if {[in_use $module $kind $inst]} {
        dict set used_modules $module 1
        if {![dict exists $listed [$inst getName]]} {
          lappend unlisted "[$inst getName] in use but not in the ECO record"
        }
      }
    }
  }
  dict for {name entry} $listed {
    lassign $entry cell purpose place
    if {![dict exists $members_by_name $name]} {
      lappend idle "$name in the ECO record but not a spare of the layout"
      continue
    }
    lassign [dict get $members_by_name $name] module kind inst
    if {![in_use $module $kind $inst]} {
      lappend idle "$name in the ECO record but not in use"
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {[[$inst getMaster] getName] ne $cell} {
      lappend changed "$name on [[$inst getMaster] getName], the ECO record gives $cell"
    } elseif {[llength $place] != 2 || abs($x - [lindex $place 0]) > 0.001 || abs($y - [lindex $place 1]) > 0.001} {
      lappend changed [format "%s at %.3f %.3f, the ECO record gives %s" $name $x $y $place]
    }
    dict set used $name [list $kind $purpose [reach_of $inst]]
  }
  set wrong [concat $unlisted $idle $changed]
  verdict [expr {$wrong eq {}}] [format "spare use: %d cells in use in %d modules, %d in the ECO record%s" \
    [expr {[dict size $used] + [llength $unlisted]}] [dict size $used_modules] \
    [dict size $listed] [expr {$wrong eq {} ? ", the same cells, each on its recorded cell and place" : ", but [first_of $wrong]"}]]
  detail "spare use" $wrong
  puts [format "      %-36s %-12s %11s  %s" "in use" kind "distance um" purpose]
  foreach name [dict keys $listed] {
    if {![dict exists $used $name]} {
      continue
    }
    lassign [dict get $used $name] kind purpose far
    puts [format "      %-36s %-12s %11.2f  %s" $name $kind $far $purpose]
  }
}

# tie nets, inputs and outputs
set off_tie {}
set tied 0
set driven {}
set bad_tie {}
foreach {module members} $modules {
  set tie_net [$block findNet ${module}_low]
  set tie_pin NULL
  foreach member $members {
    if {[lindex $member 0] eq "tie_low"} {
      set tie_pin [[lindex $member 1] findITerm L]
    }
  }
  if {$tie_net eq "NULL" || $tie_pin eq "NULL" || [$tie_pin getNet] eq "NULL" \
    || [[$tie_pin getNet] getName] ne "${module}_low" || [llength [$tie_net getBTerms]] > 0} {
    lappend bad_tie "$module (no tie cell driving ${module}_low)"
  }
  set members_of [lmap member $members {[lindex $member 1] getName}]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[[$iterm getInst] getName] ni $members_of} {
        lappend bad_tie "${module}_low reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "tie_low" || [dict exists $used [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {[string match dff_* $kind] && [$mterm getSigType] eq "CLOCK"} {
          continue
        }
        if {$net ne "NULL" && [$net getName] eq "${module}_low"} {
          incr tied
        } else {
          lappend off_tie "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driven "$pin drives [$net getName]"
      }
    }
  }
}
verdict [expr {$bad_tie eq {}}] [format "spare tie nets: each driven by its module's tie cell and loading only its module%s" \
  [expr {$bad_tie eq {} ? "" : ", not [first_of $bad_tie]"}]]
detail "spare tie nets" $bad_tie
verdict [expr {$off_tie eq {}}] [format "spare inputs: %d on their module's tie net%s" $tied \
  [expr {$off_tie eq {} ? "" : ", [llength $off_tie] off it: [first_of $off_tie]"}]]
detail "spare inputs" $off_tie
verdict [expr {$driven eq {}}] [format "spare outputs: none connected%s" \
  [expr {$driven eq {} ? "" : ", but [first_of $driven]"}]]
detail "spare outputs" $driven

# dont_touch
set loose {}
set held 0
set free_flops 0
foreach {module members} $modules {
  foreach member $members {
    lassign $member kind inst
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    if {[string match dff_* $kind]} {
      if {![$inst isDoNotTouch]} {
        incr free_flops
      }
    } elseif {[$inst isDoNotTouch]} {
      incr held
    } else {
      lappend loose [$inst getName]
    }
  }
}
verdict [expr {$loose eq {}}] [format "spare dont_touch: %d gates and tie cells held%s, %d flops free for the clock connection" \
  $held [expr {$loose eq {} ? "" : ", [llength $loose] not: [first_of $loose]"}] $free_flops]
detail "spare dont_touch" $loose

# Flop clocks: a leaf net of the kind's clock, which also clocks function
# registers, or the tap of a spare branch, which the flow builds from the
# root mux for spares far from every leaf and names so. On a placed
# database, before the tree step, every one is open.
set placed [expr {[info exists ::env(CHECK_SPARE_PLACED)] && $::env(CHECK_SPARE_PLACED) ne ""}]
set flops 0
set misclocked {}
set domains [dict create]
set branched 0
foreach {module members} $modules {
  foreach member $members {
    lassign $member kind inst
    if {![dict exists $spare_flop_clocks $kind]} {
      continue
    }
    incr flops
    set clock [dict get $spare_flop_clocks $kind]
    set net [[$inst findITerm CLK] getNet]
    if {$placed} {
      if {$net ne "NULL"} {
        lappend misclocked "[$inst getName] (on [$net getName] before the tree step)"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend misclocked "[$inst getName] (unclocked)"
      continue
    }
    lassign [clock_source $net] ports gated
    set registers 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$load getName]] \
        && ![regexp {^ICG} [[$load getMaster] getName]]} {
        incr registers
      }
    }
    if {$clock ni $ports} {
      lappend misclocked "[$inst getName] (on [$net getName] from [expr {$ports eq {} ? "no port" : $ports}])"
    } elseif {$gated} {
      lappend misclocked "[$inst getName] (on [$net getName] behind a clock gate)"
    } elseif {$registers == 0 && [regexp {^[a-z]+_spare_branch[0-9]*$} [$net getName]]} {
      dict incr domains $clock
      incr branched
    } elseif {$registers == 0} {
      lappend misclocked "[$inst getName] (on [$net getName], which clocks no register)"
    } else {
      dict incr domains $clock
    }
  }
}
set clocked [lmap {clock count} $domains {format "%s %d" $clock $count}]
if {$placed} {
  verdict [expr {$misclocked eq {}}] [format "spare flops: %d of %d with the clock pin open before the tree step%s" \
    [expr {$flops - [llength $misclocked]}] $flops [expr {$misclocked eq {} ? "" : ", not [first_of $misclocked]"}]]
} else {
  verdict [expr {$misclocked eq {}}] [format "spare flops: %d of %d on an ungated leaf net or spare branch of their clock (%s, %d on branches)%s" \
    [expr {$flops - [llength $misclocked]}] $flops [join $clocked {, }] $branched \
    [expr {$misclocked eq {} ? "" : ", not [first_of $misclocked]"}]]
}
detail "spare flops" $misclocked

# scan chains against the level without spares, or its synthesized flops and
# the plan, on a netlist of the database
set netlist $work/spares.v
write_verilog $netlist
if {$reference ne ""} {
  set compared [list --reference $reference]
} else {
  set clock_table $work/scan_clocks.txt
  set fd [open $clock_table w]
  set ports_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set ports {}
    if {$net ne "NULL"} {
      if {![dict exists $ports_of [$net getName]]} {
        dict set ports_of [$net getName] [lindex [clock_source $net] 0]
      }
      set ports [dict get $ports_of [$net getName]]
    }
    puts $fd [join [concat [list [string map {\\ {}} [$inst getName]]] $ports]]
  }
  close $fd
  set compared [list --synthesized $synthesized --plan $chain_plan --clocks $clock_table]
}
set python [expr {[info exists ::env(CHECK_PYTHON)] ? $::env(CHECK_PYTHON) : "python3"}]
set status [catch {exec env {*}$python [file dirname [info script]]/spare_chains.py \
  --netlist $netlist {*}$compared 2>@1} text]
puts $text
if {$status || ![regexp {(^|\n)SPARE CHAINS PASS} $text]} {
  incr failures
}

# Distance from every standard cell to its nearest module, Manhattan from the
# cell's centre to the module's outline, as the spare step plans it. A cell
# takes the region and reach of the grid's region around it, or the region of
# its nearest module where none holds it.
set outlines {}
foreach {module box} $boxes {
  lappend outlines [list [lindex [dict get $places $module] 0] {*}$box]
}
set region_boxes [spare_region_boxes $block]
set bounds [dict create]
foreach box $region_boxes {
  lassign $box name x0 y0 x1 y1 reach
  dict set bounds $name $reach
}

proc area_um2 {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

proc add_area {table key area} {
  upvar $table sums
  dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $area}]
}

set distances [dict create]
set worst [dict create]
set over [dict create]
set logic_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell [$inst getBBox]
  set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set nearest {}
  foreach outline $outlines {
    lassign $outline region x0 y0 x1 y1
    set d [expr {max($x0 - $cx, 0, $cx - $x1) + max($y0 - $cy, 0, $cy - $y1)}]
    if {$nearest eq {} || $d < [lindex $nearest 0]} {
      set nearest [list $d $region]
    }
  }
  lassign $nearest d region
  set d [expr {$d / $dbu}]
  set reach {}
  foreach box $region_boxes {
    lassign $box name x0 y0 x1 y1 box_reach
    if {$cx / $dbu >= $x0 && $cx / $dbu < $x1 && $cy / $dbu >= $y0 && $cy / $dbu < $y1} {
      set region $name
      set reach $box_reach
      break
    }
  }
  if {$reach eq {} && [dict exists $bounds $region]} {
    set reach [dict get $bounds $region]
  }
  dict lappend distances $region $d
  add_area logic_area $region [area_um2 $master]
  if {![dict exists $worst $region] || $d > [lindex [dict get $worst $region] 0]} {
    dict set worst $region [list $d [string map {\\ {}} [$inst getName]]]
  }
  if {$reach ne {} && $d > $reach} {
    dict lappend over $region [format "%s %.2f um (reach %s um)" [string map {\\ {}} [$inst getName]] $d $reach]
  }
}
foreach region [lsort [dict keys $distances]] {
  set values [dict get $distances $region]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [dict get $worst $region] far far_cell
  if {![dict exists $bounds $region]} {
    verdict 0 [format "distance %s: %d cells, mean %.1f um, worst %.1f um at %s, and the grid gives the region no reach" \
      $region [llength $values] $mean $far $far_cell]
    continue
  }
  set beyond [expr {[dict exists $over $region] ? [dict get $over $region] : {}}]
  verdict [expr {$beyond eq {}}] [format "distance %s: %d cells, mean %.1f um, worst %.2f um at %s (reach %s um)%s" \
    $region [llength $values] $mean $far $far_cell [dict get $bounds $region] \
    [expr {$beyond eq {} ? "" : ", [llength $beyond] beyond it"}]]
  detail "distance $region" $beyond
}

# counts and area
set kind_count [dict create]
set kind_area [dict create]
set region_modules [dict create]
set region_cells [dict create]
set region_area [dict create]
set spare_area 0.0
foreach {module members} $modules {
  set region [lindex [dict get $places $module] 0]
  dict incr region_modules $region
  foreach member $members {
    lassign $member kind inst
    set area [area_um2 [$inst getMaster]]
    dict incr kind_count $kind
    add_area kind_area $kind $area
    dict incr region_cells $region
    add_area region_area $region $area
    set spare_area [expr {$spare_area + $area}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_physical $master]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
puts [format "      %-12s %-22s %6s %9s" kind cell count "area um2"]
foreach kind [dict keys $spare_kind_cells] {
  if {[dict exists $kind_count $kind]} {
    puts [format "      %-12s %-22s %6d %9.2f" $kind [dict get $spare_kind_cells $kind] [dict get $kind_count $kind] \
      [dict get $kind_area $kind]]
  }
}

# Each region's share is its spares' area over all standard cells that the
# distance check gives the region, spares included.
puts [format "      %-12s %7s %6s %9s %11s %7s %8s %9s" region modules cells "area um2" "region um2" "share %" \
  "reach um" "worst um"]
foreach region [lsort [dict keys $region_modules]] {
  set area [dict get $region_area $region]
  set whole [expr {$area + ([dict exists $logic_area $region] ? [dict get $logic_area $region] : 0.0)}]
  set reach [expr {[dict exists $bounds $region] ? [dict get $bounds $region] : "none"}]
  set far -
  if {[dict exists $worst $region]} {
    set far [format %.2f [lindex [dict get $worst $region] 0]]
  }
  puts [format "      %-12s %7d %6d %9.2f %11.1f %7.2f %8s %9s" $region [dict get $region_modules $region] \
    [dict get $region_cells $region] $area $whole [expr {100.0 * $area / $whole}] $reach $far]
}
puts [format "spare area %.1f um2 in %d cells of %d modules, %.2f %% of the standard-cell area (%.0f um2, spares included)" \
  $spare_area [expr {$spare_count - [llength $misnamed]}] [dict size $modules] \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]

finish
