source flow/platform.tcl
source flow/session.tcl

set_thread_count $::env(THREADS)
read_libraries_by_scene
read_db $::env(SOURCE_ODB)
set ::clock_tree_built 1
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $::env(SOURCE_SPEF)
set_mode func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(WORK_DIR)
set extracted $work/extracted.spef

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc find_iterm {name} {
  set cut [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $name"
  }
  return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

# worst setup slack at SS in ps of the paths to or through a pin
proc slack_at {iterm {role through}} {
  set pin [sta_pin $iterm]
  if {$role eq "to"} {
    set paths [find_timing_paths -scenes func_ss -path_delay max -to $pin]
  } else {
    set paths [find_timing_paths -scenes func_ss -path_delay max -through $pin]
  }
  if {$paths eq {}} {
    return nan
  }
  return [get_property [lindex $paths 0] slack]
}

proc path_text {iterm role} {
  set pin [sta_pin $iterm]
  with_output_to_variable text {
    report_checks -scenes func_ss -path_delay max -$role $pin -fields {slew cap fanout} -digits 1
  }
  return $text
}

# Every standard cell stays where it is; only the cells given are
# legalized, to the free site nearest their target.
proc legalize {insts} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $insts {
    $inst setPlacementStatus LOCKED
  }
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [um [$wire getLength]]
}

proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::extracted
  read_spef $::extracted
}

# routes the given nets again, then extracts every net
proc reroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set columns [close_pin_columns]
  detailed_route -output_drc $::work/eco_drc.rpt -verbose 0
  open_pin_columns $columns
  set violations [router_violations $::work/eco_drc.rpt]
  extract
  global_route -start_incremental
  return $violations
}

# A gate goes between a net and some of its loads: the loads move to a new
# net driven by the gate's output, the net drives the gate's first input and
# the gate's other inputs are tied high.
proc insert_gate {name master_name net loads} {
  set master [[ord::get_db] findMaster $master_name]
  set gate [odb::dbInst_create $::block $master $name]
  set out [odb::dbNet_create $::block ${name}_out]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  set inputs {}
  set output {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$gate findITerm [$mterm getName]]
    } else {
      lappend inputs [$gate findITerm [$mterm getName]]
    }
  }
  $output connect $out
  [lindex $inputs 0] connect $net
  set made [list $gate]
  set nets [list $net $out]
  if {[llength $inputs] > 1} {
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] ${name}_tie]
    set high [odb::dbNet_create $::block ${name}_high]
    [$tie findITerm H] connect $high
    foreach input [lrange $inputs 1 end] {
      $input connect $high
    }
    lappend made $tie
    lappend nets $high
  }
  foreach inst $made {
    $inst setPlacementStatus PLACED
  }
  return [list $made $nets [lindex $inputs 0] $output]
}

proc remove_gate {made nets net loads} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach inst $made {
    odb::dbInst_destroy $inst
  }
  foreach extra [lrange $nets 1 end] {
    odb::dbNet_destroy $extra
  }
}

# unit offset away from the driver, along the axis where they lie further apart
proc away {from_xy driver_xy} {
  lassign $from_xy x y
  lassign $driver_xy dx dy
  if {abs($x - $dx) >= abs($y - $dy)} {
    return [list [expr {$x >= $dx ? 1 : -1}] 0]
  }
  return [list 0 [expr {$y >= $dy ? 1 : -1}]]
}

proc manhattan {a b} {
  return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

remove_fillers
global_route -start_incremental

proc tenths {value} {
  if {[string equal $value nan]} {
    return nan
  }
  return [format %.1f $value]
}

proc move_gate {made target} {
  foreach inst $made {
    $inst setPlacementStatus PLACED
    place_at $inst {*}$target
  }
  legalize $made
}

# The cells go to the given distance from a pin along the first direction
# whose nearest free site lies within a micron of that distance, else along
# the direction that comes closest. Directions toward the driver come last,
# because they shorten the net instead of adding a detour.
proc place_spare {made input origin directions distance} {
  set step [expr {$distance * $::dbu}]
  set best {}
  foreach direction $directions {
    lassign $direction ux uy
    set target [list [expr {[lindex $origin 0] + $ux * $step}] [expr {[lindex $origin 1] + $uy * $step}]]
    move_gate $made $target
    set miss [expr {abs([manhattan [pin_xy $input] $origin] - $distance)}]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss $target]
    }
    if {$miss <= 1.0} {
      break
    }
  }
  move_gate $made [lindex $best 1]
  return [manhattan [pin_xy $input] $origin]
}

proc directions {origin driver_xy} {
  lassign [away $origin $driver_xy] ux uy
  return [list [list $ux $uy] [list $uy $ux] [list [expr {-$uy}] [expr {-$ux}]] [list [expr {-$ux}] [expr {-$uy}]]]
}

# Each endpoint's D pin gets each cell in turn, at each distance from the
# pin, on the side away from the net's driver, so that the wire goes out
# and back.
proc detour_costs {fd endpoints cells distances} {
  puts $fd [join {endpoint cell target_um placed_um added_wire_um base_extracted_ps base_estimate_ps extracted_ps estimate_ps added_extracted_ps added_estimate_ps violations} \t]
  foreach name $endpoints {
    set load [find_iterm $name]
    set net [$load getNet]
    set driver [net_driver $net]
    set base_length [net_length $net]
    set base_extracted [slack_at $load to]
    estimate_parasitics -placement
    set base_estimate [slack_at $load to]
    read_spef $::extracted
    set origin [pin_xy $load]
    set ways [directions $origin [pin_xy $driver]]
    foreach cell $cells {
      lassign [insert_gate spare_probe $cell $net [list $load]] made nets input output
      foreach distance $distances {
        set placed [place_spare $made $input $origin $ways $distance]
        estimate_parasitics -placement
        set estimate [slack_at $load to]
        if {$::route} {
          set violations [reroute $nets]
          set extracted [slack_at $load to]
          set added_wire [expr {[net_length $net] + [net_length [lindex $nets 1]] - $base_length}]
        } else {
          set violations -
          set extracted nan
          set added_wire nan
        }
        set added_extracted nan
        if {$::route} {
          set added_extracted [expr {$base_extracted - $extracted}]
        }
        puts $fd [join [list $name $cell $distance [format %.2f $placed] [tenths $added_wire] \
          [tenths $base_extracted] [tenths $base_estimate] [tenths $extracted] [tenths $estimate] \
          [tenths $added_extracted] [tenths [expr {$base_estimate - $estimate}]] $violations] \t]
        flush $fd
        if {$distance == 20 && $cell eq [lindex $cells 0]} {
          puts $::paths_fd "$name $cell at $distance um, extracted\n[path_text $load to]"
        }
      }
      remove_gate $made $nets $net [list $load]
      if {$::route} {
        set violations [reroute [list $net]]
        puts [format "restored %s: %.1f ps, was %.1f ps, %d violations" $name [slack_at $load to] $base_extracted $violations]
      }
    }
  }
}

proc setup_slack {args} {
  set paths [find_timing_paths -scenes func_ss -path_delay max {*}$args]
  return [expr {$paths eq {} ? "nan" : [format %.1f [get_property [lindex $paths 0] slack]]}]
}

proc setup_end {args} {
  set paths [find_timing_paths -scenes func_ss -path_delay max {*}$args]
  if {$paths eq {}} {
    return nan
  }
  set path [lindex $paths 0]
  return [format "%.1f to %s from %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}

proc hold_slack {args} {
  set paths [find_timing_paths -scenes func_ff -path_delay min {*}$args]
  return [expr {$paths eq {} ? "nan" : [format %.1f [get_property [lindex $paths 0] slack]]}]
}

proc is_port {object} {
  return [catch {$object getInst}]
}

proc timer_pin {object} {
  if {[is_port $object]} {
    return [get_ports [string map {[ \\[ ] \\]} [$object getName]]]
  }
  return [sta_pin $object]
}

proc object_xy {object} {
  if {[is_port $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [pin_xy $object]
}

proc centroid {objects} {
  set x 0.0
  set y 0.0
  foreach object $objects {
    lassign [object_xy $object] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

# A cell goes between a net and some of its loads. The signal enters on the
# named pin, other inputs are tied high or low or left open, and the loads
# move to a new net on the output. The undo list restores every connection.
proc splice {name master_name net loads signal_pin tie} {
  set master [[ord::get_db] findMaster $master_name]
  set cell [odb::dbInst_create $::block $master $name]
  set out [odb::dbNet_create $::block ${name}_out]
  set undo {}
  foreach load $loads {
    lappend undo [list $load [$load getNet]]
    $load disconnect
    $load connect $out
  }
  set made [list $cell]
  set nets [list $out]
  foreach mterm [$master getMTerms] {
    set iterm [$cell findITerm [$mterm getName]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $out
    } elseif {[$mterm getName] eq $signal_pin} {
      $iterm connect $net
    } elseif {$tie ne "open"} {
      set tie_master [expr {$tie eq "high" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie_cell [odb::dbInst_create $::block [[ord::get_db] findMaster $tie_master] ${name}_tie_[$mterm getName]]
      set tied [odb::dbNet_create $::block ${name}_tie_[$mterm getName]]
      foreach tie_iterm [$tie_cell getITerms] {
        if {[[$tie_iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $tie_iterm connect $tied
        }
      }
      $iterm connect $tied
      lappend made $tie_cell
      lappend nets $tied
    }
  }
  return [dict create cell $cell made $made nets $nets out $out undo $undo]
}

# Loads go back first, except pins of the new cells, which go with them.
proc undo_changes {changes} {
  set made [lmap inst [all_made $changes] {$inst getName}]
  foreach change [lreverse $changes] {
    foreach pair [dict get $change undo] {
      lassign $pair load net
      if {![is_port $load] && [[$load getInst] getName] in $made} {
        continue
      }
      $load disconnect
      if {$net ne "NULL"} {
        $load connect $net
      }
    }
  }
  foreach change $changes {
    foreach inst [dict get $change made] {
      odb::dbInst_destroy $inst
    }
    foreach net [dict get $change nets] {
      odb::dbNet_destroy $net
    }
  }
}

# the leaf net of a clock whose nearest register clock pin is closest to a point
proc nearest_leaf {clock xy} {
  set clock_pins [dict create]
  foreach pin [register_clock_pins [get_clocks $clock]] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set best {}
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![dict exists $clock_pins "[string map {\\ {}} [$inst getName]]/CLK"]} {
      continue
    }
    set distance [manhattan [pin_xy $iterm] $xy]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [$iterm getNet]]
    }
  }
  return [lindex $best 1]
}

proc changed_nets {changes} {
  set nets {}
  foreach change $changes {
    set nets [concat $nets [dict get $change nets]]
  }
  return [lsort -unique $nets]
}

proc all_made {changes} {
  set made {}
  foreach change $changes {
    set made [concat $made [dict get $change made]]
  }
  return $made
}

proc original_nets {changes} {
  set nets {}
  foreach change $changes {
    foreach pair [dict get $change undo] {
      if {[lindex $pair 1] ne "NULL"} {
        lappend nets [lindex $pair 1]
      }
    }
  }
  return [lsort -unique $nets]
}

# Each fix is built once, then its cells move together to each distance
# from the origin pin and the measures are read from the placement estimate
# and from the extraction after routing. A new flop takes the leaf net of
# its clock nearest to where it lands.
proc run_fix {fd label changes input origin away_from distances measures {clock_pins {}}} {
  set made [all_made $changes]
  set ways [directions $origin $away_from]
  foreach distance $distances {
    set placed [place_spare $made $input $origin $ways $distance]
    set clock_nets {}
    foreach pair $clock_pins {
      lassign $pair clock_iterm clock
      if {[$clock_iterm getNet] ne "NULL"} {
        lappend clock_nets [$clock_iterm getNet]
        $clock_iterm disconnect
      }
      set leaf [nearest_leaf $clock [pin_xy $clock_iterm]]
      $clock_iterm connect $leaf
      lappend clock_nets $leaf
    }
    estimate_parasitics -placement
    set estimates [lmap {name command} $measures {eval $command}]
    set violations [reroute [concat [original_nets $changes] [changed_nets $changes] $clock_nets]]
    set extracted [lmap {name command} $measures {eval $command}]
    set row [list $label $distance [format %.2f $placed] $violations]
    foreach {name command} $measures estimate $estimates value $extracted {
      lappend row "$name=$value (estimate $estimate)"
    }
    puts $fd [join $row \t]
    flush $fd
  }
  return $clock_nets
}

proc run_base {fd label measures} {
  set row [list $label base - -]
  foreach {name command} $measures {
    lappend row "$name=[eval $command]"
  }
  puts $fd [join $row \t]
  flush $fd
}

proc restore {changes {clock_nets {}}} {
  set created [lmap net [changed_nets $changes] {$net getName}]
  set nets {}
  foreach net [lsort -unique [concat [original_nets $changes] $clock_nets]] {
    if {[$net getName] ni $created} {
      lappend nets $net
    }
  }
  undo_changes $changes
  return [reroute $nets]
}

# centre of every cell and port, fill and taps apart
proc write_positions {fd} {
  set core [$::block getCoreArea]
  puts $fd [join [list core - [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \t]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set name [string map {\\ {}} [$inst getName]]
    puts $fd [join [list $kind $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$master getName]] \t]
    if {$kind eq "macro"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        lassign [pin_xy $iterm] x y
        puts $fd [join [list pin $name/[[$iterm getMTerm] getName] [um $x] [um $y] [um $x] [um $y]] \t]
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    set box [$bterm getBBox]
    puts $fd [join [list port [$bterm getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
  }
}

# A register bit gates an issue condition where the decision logic reads
# it: the gate goes ahead of every functional load of the condition's flop,
# and the bit's data is taken from the net of an existing control register.
proc fix_register_gate {fd distances label flop_name variant} {
  set flop [$::block findInst $flop_name]
  set driver [$flop findITerm QN]
  set net [$driver getNet]
  set loads {}
  foreach load [net_loads $net] {
    if {[is_port $load] || [[$load getMTerm] getName] ne "SI"} {
      lappend loads $load
    }
  }
  set condition_clock [sta_pin [$flop findITerm CLK]]
  set register_data [[[$::block findInst {u_regs.run_enable$_SDFFE_PP0P_}] findITerm D] getNet]
  run_base $fd $label [list condition [list setup_end -from $condition_clock]]
  if {$variant eq "nor"} {
    set gate [splice ${label}_gate NOR2x1_ASAP7_75t_R $net $loads A open]
    set inverter [splice ${label}_inverter INVx1_ASAP7_75t_R [dict get $gate out] $loads A open]
    set changes [list $gate $inverter]
  } else {
    set gate [splice ${label}_gate NAND2xp5_ASAP7_75t_R $net $loads A open]
    set changes [list $gate]
  }
  set bit [splice ${label}_bit DFFHQNx1_ASAP7_75t_R $register_data [list [[dict get $gate cell] findITerm B]] D open]
  lappend changes $bit
  set bit_cell [dict get $bit cell]
  set bit_clock [sta_pin [$bit_cell findITerm CLK]]
  set measures [list \
    condition [list setup_slack -from $condition_clock] \
    bit [list setup_slack -from $bit_clock] \
    bit_hold_ff [list hold_slack -from $bit_clock] \
    bit_data [list setup_slack -to [sta_pin [$bit_cell findITerm D]]]]
  set clock_nets [run_fix $fd $label $changes [[dict get $gate cell] findITerm A] [centroid $loads] [pin_xy $driver] \
    $distances $measures [list [list [$bit_cell findITerm CLK] ck_core]]]
  puts "restore $label: [restore $changes $clock_nets] violations"
  puts $fd "$label restored\t[setup_slack -from $condition_clock]"
}

# an inverter ahead of a DFI output, at the port driver's input or at the port
proc fix_inverted_output {fd distances port where} {
  set bterm [$::block findBTerm $port]
  set port_net [$bterm getNet]
  set port_driver [net_driver $port_net]
  set measure [list output [list setup_slack -to [timer_pin $bterm]]]
  run_base $fd "b $port" [list output [list setup_end -to [timer_pin $bterm]]]
  if {$where eq "driver_input"} {
    foreach iterm [[$port_driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set load $iterm
      }
    }
    set net [$load getNet]
    set changes [list [splice fix_b_inverter INVx1_ASAP7_75t_R $net [list $load] A open]]
    set origin [pin_xy $load]
    set away [pin_xy [net_driver $net]]
  } else {
    set changes [list [splice fix_b_inverter INVx1_ASAP7_75t_R $port_net [list $bterm] A open]]
    set origin [pin_xy $port_driver]
    set away [object_xy $bterm]
  }
  set input [[dict get [lindex $changes 0] cell] findITerm A]
  run_fix $fd "b $port" $changes $input $origin $away $distances $measure
  puts "restore b $port: [restore $changes] violations"
  puts $fd "b $port restored\t[setup_slack -to [timer_pin $bterm]]"
}

# A gate on a net of the partial-sum read control goes either ahead of the
# buffer that drives the macros of a bank or after it, in place of it.
proc fix_channel_gate {fd distances label buffer_name where variant} {
  set buffer [$::block findInst $buffer_name]
  set output [$buffer findITerm Y]
  set measure [list control [list setup_slack -through [sta_pin $output]]]
  run_base $fd $label [list control [list setup_end -through [sta_pin $output]]]
  if {$where eq "ahead"} {
    set net [[$buffer findITerm A] getNet]
    set loads [list [$buffer findITerm A]]
    set origin [pin_xy [$buffer findITerm A]]
    set away [pin_xy [net_driver $net]]
  } else {
    set net [$output getNet]
    set loads [net_loads $net]
    set origin [pin_xy $output]
    set away [centroid $loads]
  }
  switch $variant {
    nor {
      set gate [splice ${label}_gate NOR2x1_ASAP7_75t_R $net $loads A low]
      set changes [list $gate [splice ${label}_inverter INVx1_ASAP7_75t_R [dict get $gate out] $loads A open]]
    }
    nor_strong {
      set gate [splice ${label}_gate NOR2x1_ASAP7_75t_R $net $loads A low]
      set changes [list $gate [splice ${label}_inverter INVx3_ASAP7_75t_R [dict get $gate out] $loads A open]]
    }
    nand {
      set gate [splice ${label}_gate NAND2xp5_ASAP7_75t_R $net $loads A high]
      set changes [list $gate]
    }
  }
  run_fix $fd $label $changes [[dict get $gate cell] findITerm A] $origin $away $distances $measure
  puts "restore $label: [restore $changes] violations"
  puts $fd "$label restored\t[setup_slack -through [sta_pin $output]]"
}

# A ck_core flop and an inverter retime the drain's output valid toward
# the egress; the drain's own loads of the valid stay on the net.
proc fix_retimed_valid {fd distances label driver_name} {
  set driver [find_iterm $driver_name]
  set net [$driver getNet]
  set loads {}
  foreach load [net_loads $net] {
    if {[lindex [object_xy $load] 1] > 125 * $::dbu} {
      lappend loads $load
    }
  }
  set through [lmap load $loads {timer_pin $load}]
  run_base $fd $label [list path [list setup_end -through $through] path_hold_ff [list hold_slack -through $through]]
  set flop [splice ${label}_flop DFFHQNx1_ASAP7_75t_R $net $loads D open]
  set inverter [splice ${label}_inverter INVx1_ASAP7_75t_R [dict get $flop out] $loads A open]
  set changes [list $flop $inverter]
  set flop_cell [dict get $flop cell]
  set clock [sta_pin [$flop_cell findITerm CLK]]
  set measures [list \
    drain_side [list setup_slack -to [sta_pin [$flop_cell findITerm D]]] \
    drain_side_hold_ff [list hold_slack -to [sta_pin [$flop_cell findITerm D]]] \
    egress_side [list setup_slack -from $clock] \
    egress_side_hold_ff [list hold_slack -from $clock]]
  set clock_nets [run_fix $fd $label $changes [$flop_cell findITerm D] [pin_xy $driver] [centroid $loads] $distances \
    $measures [list [list [$flop_cell findITerm CLK] ck_core]]]
  puts "restore $label: [restore $changes $clock_nets] violations"
  puts $fd "$label restored\t[setup_slack -through $through]"
}

# Once extraction has run, or its rules are named, the placement estimate
# foretells extraction instead of using the wire values of the flow's own
# estimates, so each kind of estimate is read in a session of its own.
set route [expr {![info exists ::env(NO_ROUTE)]}]
if {[info exists ::env(ESTIMATE_RULES)]} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}
file copy -force $::env(SOURCE_SPEF) $extracted
read_spef $extracted
set paths_fd [open $work/$::env(EXPERIMENT)_paths.txt w]
set fd [open $work/$::env(EXPERIMENT)[expr {[info exists ::env(FIX)] ? "_$::env(FIX)" : ""}].tsv w]
switch $::env(EXPERIMENT) {
  detour {
    detour_costs $fd $::env(ENDPOINTS) $::env(CELLS) $::env(DISTANCES)
  }
  positions {
    write_positions $fd
  }
  fix {
    set distances $::env(DISTANCES)
    switch $::env(FIX) {
      a_window_nor {
        fix_register_gate $fd $distances a_window_nor {u_sched0.u_window.open_window$_SDFF_PP0_} nor
      }
      a_window_nand {
        fix_register_gate $fd $distances a_window_nand {u_sched0.u_window.open_window$_SDFF_PP0_} nand
      }
      a_ccd_nor {
        fix_register_gate $fd $distances a_ccd_nor {u_sched0.u_ccd.expired$_SDFF_PP1_} nor
      }
      a_ccd_nand {
        fix_register_gate $fd $distances a_ccd_nand {u_sched0.u_ccd.expired$_SDFF_PP1_} nand
      }
      b_cs {
        fix_inverted_output $fd $distances {dfi0_cs_n[0]} driver_input
      }
      b_phyupd {
        fix_inverted_output $fd $distances dfi0_phyupd_ack port
      }
      c_ahead_nor {
        fix_channel_gate $fd $distances c_ahead_nor rebuffer874 ahead nor
      }
      c_ahead_nand {
        fix_channel_gate $fd $distances c_ahead_nand rebuffer874 ahead nand
      }
      c_after_nor {
        fix_channel_gate $fd $distances c_after_nor rebuffer874 after nor
      }
      c_after_nor_strong {
        fix_channel_gate $fd $distances c_after_nor_strong rebuffer874 after nor_strong
      }
      d {
        fix_retimed_valid $fd $distances d {_39331_/Y}
      }
    }
  }
}
close $fd
close $paths_fd
