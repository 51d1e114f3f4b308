source [file dirname [info script]]/spare_grid.tcl
source [file dirname [info script]]/scan_trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc spare_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# rows by their lower edge, and the fixed cells in each
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock] || $status ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# register places by clock, for the flops of a second clock
set registers_of [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set domain [clock_domain $inst]
    if {$domain ne ""} {
      dict lappend registers_of $domain [$inst getLocation]
    }
  }
}

proc near_register {clock x y reach} {
  global registers_of
  if {![dict exists $registers_of $clock]} {
    return 0
  }
  foreach place [dict get $registers_of $clock] {
    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc row_covering {y x0 x1} {
  global rows_at
  if {![dict exists $rows_at $y]} {
    return NULL
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return NULL
}

proc span_free {y x0 x1} {
  global taken
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

proc row_width {cells} {
  global db
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}

# The nearest place to a point, within the reach, where every row of a
# module lies on a row and clear of fixed cells. Returns {x y} of its lower
# left corner, or an empty list.
proc module_site {x y width rows reach} {
  global dbu row_height
  set row_step [spare_dbu $row_height]
  set site [spare_dbu 0.054]
  set best {}
  set best_distance {}
  set row_reach [expr {int(ceil($reach / double($row_step)))}]
  set base [expr {$reach == 0 ? $y : int(floor(($y - [spare_dbu 1.08]) / double($row_step))) * $row_step + [spare_dbu 1.08]}]
  for {set step -$row_reach} {$step <= $row_reach} {incr step} {
    set lower [expr {$base + $step * $row_step}]
    for {set shift 0} {$shift <= $reach} {incr shift $site} {
      foreach sign {1 -1} {
        set x0 [expr {$reach == 0 ? $x : (($x - $width / 2 + $sign * $shift) / $site) * $site}]
        set x1 [expr {$x0 + $width}]
        set distance [expr {$reach == 0 ? 0 : abs($x0 + $width / 2 - $x) + abs($lower + $rows * $row_step / 2 - $y)}]
        if {$best_distance ne {} && $distance >= $best_distance} {
          continue
        }
        set free 1
        for {set row 0} {$row < $rows && $free} {incr row} {
          set row_y [expr {$lower + $row * $row_step}]
          if {[row_covering $row_y $x0 $x1] eq "NULL" || ![span_free $row_y $x0 $x1]} {
            set free 0
          }
        }
        if {$free} {
          set best [list $x0 $lower]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# cells dealt to rows, the widest first onto the shortest row
proc pack_rows {cells rows} {
  global db
  set sized {}
  foreach cell $cells {
    lappend sized [list [[$db findMaster [lindex $cell 1]] getWidth] $cell]
  }
  set packed [lrepeat $rows {}]
  set widths [lrepeat $rows 0]
  foreach entry [lsort -integer -decreasing -index 0 $sized] {
    set shortest 0
    for {set row 1} {$row < $rows} {incr row} {
      if {[lindex $widths $row] < [lindex $widths $shortest]} {
        set shortest $row
      }
    }
    lset packed $shortest [concat [lindex $packed $shortest] [list [lindex $entry 1]]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $entry 0]}]
  }
  return [list $packed [tcl::mathfunc::max {*}$widths]]
}

proc place_row {prefix cells x y tie} {
  global block db taken
  set row [row_covering $y $x [expr {$x + 1}]]
  foreach cell $cells {
    lassign $cell kind master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
    set x [expr {$x + [$master getWidth]}]
  }
}

# A module at a point: its cells on two rows or more, every input on the tie
# net, the gates and the tie dont_touch. A flop of a second clock goes only
# where a register of that clock lies within the reach, since its clock pin
# would otherwise hang far off the nearest leaf of that tree.
set modules {}
proc add_module {region x y flops rows reach {exact 0}} {
  global spare_cells spare_flop_master block modules dbu row_height
  set cells $spare_cells
  foreach clock [lrange $flops 1 end] {
    if {[near_register $clock $x $y $reach]} {
      lappend cells [list dff_$clock $spare_flop_master]
    }
  }
  lassign [pack_rows $cells $rows] packed width
  set site [module_site $x $y $width $rows [expr {$exact ? 0 : [spare_dbu 4.0]}]]
  if {$site eq {}} {
    puts [format "spare: no free site near %.1f %.1f for a %s module" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $region]
    return
  }
  lassign $site x0 y0
  set prefix [format "spare_%s_x%d_y%d" $region [expr {round($x0 / double($dbu))}] [expr {round($y0 / double($dbu))}]]
  if {[$block findInst ${prefix}_tie_low] ne "NULL"} {
    error "two spare modules named $prefix"
  }
  for {set row 0} {$row < $rows} {incr row} {
    place_row $prefix [lindex $packed $row] $x0 [expr {$y0 + $row * [spare_dbu $row_height]}] {}
  }

  set tie [odb::dbNet_create $block ${prefix}_low]
  foreach cell $cells {
    set inst [$block findInst ${prefix}_[lindex $cell 0]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[lindex $cell 0] eq "tie_low" && [$iterm isOutputSignal]} {
        $iterm connect $tie
      } elseif {[$iterm isInputSignal] && [$mterm getName] ne "CLK"} {
        $iterm connect $tie
      }
    }
    if {![string match dff_* [lindex $cell 0]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  lappend modules [list $prefix $region $x0 $y0 $width $rows]
  return [lindex $modules end]
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Channels: modules at fractions of the height. The cells are fixed before
# the channel's registers are placed again, and a soft blockage keeps the
# global placement off their neighbourhood, where the pins of a later
# change must be reached.
set channel_boxes {}
foreach channel $spare_channels {
  lassign $channel name west east fractions rows reach
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set cx0 [$west_box xMax]
  set cx1 [$east_box xMin]
  if {$cx1 <= $cx0} {
    error "no channel between $west and $east"
  }
  set cy0 [expr {max([$west_box yMin], [$east_box yMin])}]
  set cy1 [expr {min([$west_box yMax], [$east_box yMax])}]
  set mouth [spare_dbu $spare_channel_mouth]
  lappend channel_boxes [list $name $cx0 [expr {$cy0 - $mouth}] $cx1 [expr {$cy1 + $mouth}] $reach]
  foreach fraction $fractions {
    set module [add_module $name [expr {($cx0 + $cx1) / 2}] [expr {round($cy0 + $fraction * ($cy1 - $cy0))}] \
      [dict get $spare_channel_flops $name] $rows [spare_dbu $reach]]
    if {$module eq {}} {
      error "no spare module in the channel between $west and $east"
    }
    lassign $module prefix region mx my width rows
    set margin [spare_dbu $spare_channel_margin]
    create_blockage -soft -region [list [um [expr {max($cx0, $mx - $margin)}]] [um [expr {$my - $margin}]] \
      [um [expr {min($cx1, $mx + $width + $margin)}]] [um [expr {$my + $rows * [spare_dbu $row_height] + $margin}]]]
  }
}
set seeds $modules

# The other modules go where the fewest of them leave every point of the
# rows within its region's reach; the channels' modules count.
set plan_dir [file join $results spare_plan]
file mkdir $plan_dir
set fd [open $plan_dir/layout.txt w]
puts $fd "sample_rows $spare_sample_rows"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $fd "row [um [$box yMin]] [um [$box xMin]] [um [$box xMax]]"
}
dict for {y spans} $taken {
  foreach span $spans {
    puts $fd "taken [um $y] [um [lindex $span 0]] [um [lindex $span 1]]"
  }
}
foreach box $channel_boxes {
  lassign $box name x0 y0 x1 y1 reach
  puts $fd "region $name [um $x0] [um $y0] [um $x1] [um $y1] $reach"
}
foreach region $spare_regions {
  lassign $region name x0 y0 x1 y1 reach flops
  puts $fd "region $name $x0 $y0 $x1 $y1 $reach"
  set cells $spare_cells
  foreach clock [lrange $flops 1 end] {
    lappend cells [list dff_$clock $spare_flop_master]
  }
  puts $fd "width $name [um [lindex [pack_rows $cells 2] 1]] [um [lindex [pack_rows $cells 1] 1]]"
}
foreach module $seeds {
  lassign $module prefix region x0 y0 width rows
  puts $fd "seed $region [um $x0] [um $y0] [um [expr {$x0 + $width}]] [um [expr {$y0 + $rows * [spare_dbu $row_height]}]]"
}
close $fd
puts [exec python3 [file dirname [info script]]/spare_plan.py $plan_dir/layout.txt $plan_dir/sites.txt]

set flops_of [dict create]
set reach_of [dict create]
foreach region $spare_regions {
  dict set flops_of [lindex $region 0] [lindex $region 6]
  dict set reach_of [lindex $region 0] [spare_dbu [lindex $region 5]]
}
set fd [open $plan_dir/sites.txt]
foreach line [split [string trim [read $fd]] \n] {
  lassign $line name x y rows
  if {[add_module $name [spare_dbu $x] [spare_dbu $y] [dict get $flops_of $name] $rows [dict get $reach_of $name] 1] eq {}} {
    error "the planned site $line is not free"
  }
}
close $fd

set area 0.0
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
  }
}
puts [format "spare: %d modules, %d in channels, %d cells, %.1f um2" [llength $modules] [llength $seeds] $cells $area]
