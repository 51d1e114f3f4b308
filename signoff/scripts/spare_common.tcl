source [file dirname [info script]]/../../flow/spare_grid.tcl

# A module's cells are named spare_<region>_x<X>_y<Y>_<kind>, X and Y being
# the lower-left corner of its rows rounded to whole um.
set spare_name_pattern {^spare_([a-z]+)_x([0-9]+)_y([0-9]+)_([a-z0-9_]+)$}
set spare_origin_tolerance 0.5

# cells by kind, and each region's clocks and rows, from the level's grid
proc spare_tables {} {
  global spare_cells spare_regions spare_channels spare_channel_flops spare_flop_master
  global spare_kind_cells spare_region_clocks spare_region_rows spare_flop_clocks
  set spare_kind_cells [dict create]
  foreach cell $spare_cells {
    dict set spare_kind_cells {*}$cell
  }
  set spare_region_clocks [dict create]
  set spare_region_rows [dict create]
  foreach region $spare_regions {
    lassign $region name x0 y0 x1 y1 reach clocks
    dict set spare_region_clocks $name $clocks
    dict set spare_region_rows $name 2
  }
  foreach channel $spare_channels {
    lassign $channel name west east fractions rows reach
    dict set spare_region_clocks $name [dict get $spare_channel_flops $name]
    dict set spare_region_rows $name $rows
  }
  set spare_flop_clocks [dict create]
  foreach clocks [dict values $spare_region_clocks] {
    foreach clock $clocks {
      dict set spare_kind_cells dff_$clock $spare_flop_master
      dict set spare_flop_clocks dff_$clock $clock
    }
  }
}
spare_tables

# region, origin and kind of a spare cell, or nothing for any other cell
proc spare_fields {name} {
  global spare_name_pattern
  if {[regexp $spare_name_pattern $name -> region x y kind]} {
    return [list $region $x $y $kind]
  }
  return {}
}

# The kinds that every module of a region holds, and those that it may add:
# a flop of the region's second clock goes only where a register of that
# clock is near.
proc spare_required_kinds {} {
  global spare_cells
  return [lmap cell $spare_cells {lindex $cell 0}]
}

proc spare_optional_kinds {region} {
  global spare_region_clocks
  if {![dict exists $spare_region_clocks $region]} {
    return {}
  }
  return [lmap clock [lrange [dict get $spare_region_clocks $region] 1 end] {format dff_%s $clock}]
}

# Regions by place, in um, each {name x0 y0 x1 y1 reach}: the macro channels
# first, as the spare step sees them, then the regions of the grid.
proc spare_region_boxes {block} {
  global spare_channels spare_channel_mouth spare_regions
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach channel $spare_channels {
    lassign $channel name west east fractions rows reach
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    lappend boxes [list $name [expr {[$west_box xMax] / $dbu}] \
      [expr {max([$west_box yMin], [$east_box yMin]) / $dbu - $spare_channel_mouth}] \
      [expr {[$east_box xMin] / $dbu}] [expr {min([$west_box yMax], [$east_box yMax]) / $dbu + $spare_channel_mouth}] $reach]
  }
  foreach region $spare_regions {
    lappend boxes [lrange $region 0 5]
  }
  return $boxes
}

# Clock ports behind a net, traced back through the drivers' inputs, and
# whether a clock gate lies on the way. Only a gate's clock input is followed.
proc clock_source {net} {
  set ports {}
  set gated 0
  set pending [list $net]
  set seen [dict create]
  while {$pending ne {} && [dict size $seen] < 400} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set is_gate [regexp {^ICG} [[$inst getMaster] getName]]
    if {$is_gate} {
      set gated 1
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend pending [$iterm getNet]
    }
  }
  return [list [lsort -unique $ports] $gated]
}
