source [file dirname [info script]]/scan_trace.tcl

set block [ord::get_db_block]
set chains_per_domain {ck_core 13 ck_host 2 ck_ring 1}

# scan flops by clock domain
array unset clock_source_memo
set flops_of [dict create]
foreach domain [dict keys $chains_per_domain] {
  dict set flops_of $domain {}
}
set unclocked {}
set clock_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
    continue
  }
  if {![is_scan_flop $inst]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is stitched already"
  }
  set domain [clock_domain $inst]
  if {![dict exists $chains_per_domain $domain]} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of $domain [list $inst $x $y]
}
if {$unclocked ne {}} {
  error "[llength $unclocked] scan flops reach no single functional clock, such as [lrange $unclocked 0 4]"
}

# A flop whose output reaches a synchronizer's first stage through a few
# gates launches a crossing, so a chain that ends on it would give that
# crossing a second load on scan_out.
proc launches_crossing {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          continue
        }
        if {[is_scan_flop $load]} {
          if {[is_synchronizer $load]} {
            return 1
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return 0
}

# Each domain is cut into horizontal bands of equal count, one a chain. A
# chain runs east along the lower half of its band and back west along the
# upper half, so both of its ends lie near the scan pins on the west edge.
set chains {}
dict for {domain count} $chains_per_domain {
  set flops [lsort -integer -index 2 [dict get $flops_of $domain]]
  set total [llength $flops]
  if {$total < $count} {
    error "$domain has $total scan flops for $count chains"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $outward $inward] {
      lappend order [lindex $entry 0]
    }

    # no chain ends on a synchronizer flop, so none of their first stages drives scan_out
    set position [expr {[llength $order] - 1}]
    while {$position > 0 && ([is_synchronizer [lindex $order $position]] || [launches_crossing [lindex $order $position]])} {
      incr position -1
    }
    if {$position < [llength $order] - 1} {
      set last_flop [lindex $order $position]
      set order [concat [lreplace $order $position $position] [list $last_flop]]
    }
    lappend chains [list $domain [lindex $band 0 2] $order]
  }
}

# chains meet the scan ports in the order of both along the west edge
proc port_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  lassign [$bterm getFirstPinLocation] found x y
  return $y
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend ports [list $bit [port_y [$bterm getName]]]
  }
}
set ports [lsort -real -index 1 $ports]
set chains [lsort -integer -index 1 $chains]
if {[llength $ports] != [llength $chains]} {
  error "[llength $chains] chains for [llength $ports] scan_in ports"
}

# The RTL drives scan_out with a constant; its drivers are removed once the
# port is taken off them.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set stitched {}
foreach chain $chains port $ports {
  lassign $chain domain y order
  set bit [lindex $port 0]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${bit}_[llength $stitched]_[$flop getId]"]
      $output connect $net
    }
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_drivers $old
  lappend stitched [list $bit $domain [llength $order]]
}

# Both modes hold scan_en by case analysis, so repair never buffers it. It
# reaches the SE pins through a tree built here: leaves of 24 consecutive
# flops of a chain, then levels of 16 and 8 buffers, each placed at the centre
# of what it drives.
proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

# A level with SCAN_ENABLE_BY_PLACE groups every level by place instead:
# the sinks are cut in two across the longer side of their box, in
# proportion to the groups that each half takes, until a group fits.
proc groups_by_place {sinks size} {
  set count [llength $sinks]
  if {$count <= $size} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    lappend points [list $sink {*}[[$sink getInst] getLocation]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$wide ? 1 : 2}] $points] {lindex $point 0}]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {round($count * double($groups / 2) / $groups)}]
  return [concat [groups_by_place [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [groups_by_place [lrange $sorted $first end] $size]]
}

proc buffer_level {sinks size level} {
  global block scan_enable_buffer
  set buffer [[ord::get_db] findMaster $scan_enable_buffer]
  set inputs {}
  if {[info exists ::env(SCAN_ENABLE_BY_PLACE)] && $::env(SCAN_ENABLE_BY_PLACE) ne ""} {
    set groups [groups_by_place $sinks $size]
  } else {
    set groups {}
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      lappend groups [lrange $sinks $first [expr {$first + $size - 1}]]
    }
  }
  foreach group $groups {
    # Buffers and nets take different names, because a netlist reader
    # refuses a cell and a wire of one name.
    set name scan_en_${level}_[llength $inputs]
    set inst [odb::dbInst_create $block $buffer ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    place_at_centre $inst $group
    lappend inputs [$inst findITerm A]
  }
  return $inputs
}

set enables {}
foreach chain $chains {
  foreach flop [lindex $chain 2] {
    lappend enables [$flop findITerm SE]
  }
}
set leaves [buffer_level $enables 24 leaf]

# Each clock gate takes its test enable from the nearest leaf. The gates
# were listed before any driver was removed, because an instance list taken
# after a removal could still hold a removed repair buffer.
set gates 0
foreach inst $clock_gates {
  set enable [$inst findITerm SE]
  lassign [$inst getLocation] x y
  set nearest {}
  set best 1e18
  foreach leaf $leaves {
    lassign [[$leaf getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set old [$enable getNet]
  $enable disconnect
  $enable connect [[[$nearest getInst] findITerm Y] getNet]
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    remove_dead_drivers $old
  }
  incr gates
}

set level 0
set inputs $leaves
foreach size {16 8 8 8} {
  if {[llength $inputs] <= 8} {
    break
  }
  set inputs [buffer_level $inputs $size level[incr level]]
}
set scan_en [[$block findBTerm scan_en] getNet]
foreach input $inputs {
  $input connect $scan_en
}

foreach entry $stitched {
  lassign $entry bit domain length
  puts "scan chain $bit: $domain, $length flops"
}
puts "scan stitch: [llength $stitched] chains; scan_en reaches [llength $enables] flops and $gates clock gates through [llength $leaves] leaf buffers and $level levels above them"
