source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)

read_libraries_by_scene
read_db $results/4_place.odb
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12f_ASAP7_75t_SL

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads of a clock net: the inputs of registers and macros, found through
# buffers, inverters and, with gates set, clock gates.
proc clock_sinks {net {gates 1}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend sinks $iterm
    } elseif {[is_clock_gate $inst]} {
      if {$gates && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend sinks {*}[clock_sinks $next $gates]
        }
      }
    } else {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next $gates]
      }
    }
  }
  return $sinks
}

# nets of a clock network below a net, clock gates included
proc clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] ne "CLK")} {
      continue
    }
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend nets {*}[clock_nets $next]
    }
  }
  return $nets
}

proc db_inst {object} {
  global block
  if {[string match *dbInst* $object]} {
    return $object
  }
  return [$block findInst [get_full_name $object]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mux_output {clock} {
  global block root_muxes
  set inst [$block findInst [dict get $root_muxes $clock]]
  if {$inst eq "NULL"} {
    error "no root mux for $clock"
  }
  return [$inst findITerm Y]
}

# port buffers
# Every port that switches meets a buffer and nothing else, inputs on their
# loads' side and outputs on the driver's, and repair keeps them. Ports under
# case analysis in both modes and clock ports, which the trees buffer, are
# left alone.
proc constant_in_every_mode {port} {
  global modes
  set constant 1
  foreach mode $modes {
    set_mode $mode
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ni {0 1}} {
      set constant 0
    }
  }
  set_mode func
  return $constant
}

proc is_repeater_master {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

set clock_ports {ck_core ck_host ck_ring ck_scan}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal]) && ![is_repeater_master [[$iterm getInst] getMaster]]} {
      set bare 1
    }
  }
  set port [get_ports [string map {\[ \\\[ \] \\\]} [$bterm getName]]]
  if {!$bare || [constant_in_every_mode $port]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {$input} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [microns $x] [microns $y]] -buffer_name port_buffer -net_name port_buffer]
  } else {
    set buffer [insert_buffer -load_pins $port -buffer_cell BUFx4f_ASAP7_75t_R \
      -location [list [microns $x] [microns $y]] -buffer_name port_buffer -net_name port_buffer]
  }
  set_dont_touch [get_full_name $buffer]
  incr port_buffers
}
puts "cts: $port_buffers ports buffered"

# root muxes
# The three root muxes stand together at the centre of the ck_core
# registers, so that ck_scan reaches all three over one net and the shift
# mode skew depends on the trees alone.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach sink [clock_sinks [[mux_output ck_core] getNet]] {
  lassign [[$sink getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set hub_x [expr {round($sum_x / $count)}]
set hub_y [expr {round($sum_y / $count)}]
set row_step [dbu $row_height]
set index 0
foreach clock $functional_clocks {
  set mux [[mux_output $clock] getInst]
  $mux setLocation $hub_x [expr {$hub_y + $index * $row_step}]
  $mux setPlacementStatus PLACED
  set select [$block findInst [regsub {u_mux$} [$mux getName] u_select_inv]]
  if {$select ne "NULL"} {
    $select setLocation [expr {$hub_x - [dbu 1.0]}] [expr {$hub_y + $index * $row_step}]
    $select setPlacementStatus PLACED
  }
  incr index
}
puts [format "cts: root muxes at %.1f %.1f um" [microns $hub_x] [microns $hub_y]]

# ck_scan trunk
# Buffers about every 80 um, east from the port and then north or south to
# the muxes. Longer steps than the tree's keep the trunk short in delay,
# since a stage costs more than its wire here.
set scan_port [$block findBTerm ck_scan]
lassign [$scan_port getFirstPinLocation] found port_x port_y
set length [expr {abs($hub_x - $port_x) + abs($hub_y - $port_y)}]
set stages [expr {max(1, int(ceil($length / double([dbu 80.0]))))}]
set step [expr {$length / double($stages)}]
set net [$scan_port getNet]
for {set stage 0} {$stage < $stages} {incr stage} {
  set along [expr {[dbu 2.0] + $stage * $step}]
  if {$along < abs($hub_x - $port_x)} {
    set x [expr {$port_x + round($along)}]
    set y $port_y
  } else {
    set x $hub_x
    set y [expr {$port_y + round(($along - abs($hub_x - $port_x)) * ($hub_y > $port_y ? 1 : -1))}]
  }
  set inst [db_inst [insert_buffer -net [$net getName] -buffer_cell $clock_buffer \
    -location [list [microns $x] [microns $y]] -buffer_name ck_scan_trunk -net_name ck_scan_trunk]]
  lappend hand_built $inst
  set net [output_net $inst]
}
puts "cts: ck_scan trunk of $stages buffers"

# macro clock pins
# The tree builder would put the macros on a tree of their own, balanced to
# the registers. They are taken off here and get branches of their own once
# the register trees stand.
set macro_pins [dict create]
foreach clock $functional_clocks {
  foreach sink [clock_sinks [[mux_output $clock] getNet] 0] {
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macro_pins [list $clock [$inst getName]] $sink
      $sink disconnect
    }
  }
}
puts "cts: [dict size $macro_pins] macro clock groups taken off the trees"

# gated memory clocks
# A clock gate whose loads are macro clock pins alone takes the place of its
# branch's node buffer, so it leaves the tree with its macros. Each of its
# pins gets a tap buffer as an ungated macro does.
proc macro_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

set memory_gate_master ICGx8DC_ASAP7_75t_SL
set memory_gates [dict create]
foreach clock $functional_clocks {
  foreach iterm [[[mux_output $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_clock_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set pins [macro_loads [output_net $inst]]
    if {$pins eq {}} {
      continue
    }
    $iterm disconnect
    $inst swapMaster [[ord::get_db] findMaster $memory_gate_master]
    dict set memory_gates [$inst getName] [list $clock $pins]
  }
}
puts "cts: [dict size $memory_gates] memory clock gates taken off the trees"

detailed_placement
estimate_parasitics -placement

# trees
# The ck_scan trunk is held as built, so that the builder does not take it
# for a tree of its own.
foreach inst $hand_built {
  set_dont_touch [$inst getName]
  set_dont_touch [[output_net $inst] getName]
}
set_dont_touch ck_scan
# Clock cells are SLVT. With LVT the shift-mode insertion from ck_scan came
# within 10 ps of the 350 ps limit on global routes. CTS_ARGS carries the
# tree builder's own options from the tool settings, among them the skew
# bound that keeps it from spending skew on timing.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -balance_levels -apply_ndr none {*}$cts_args
propagate_clocks
detailed_placement
estimate_parasitics -placement

set pad_refresh {estimate_parasitics -placement}

# A buffer that drives the given loads from a net, at a place in dbu.
proc drive_from {net loads master x y name} {
  global hand_built
  set pins {}
  foreach load $loads {
    $load disconnect
    $load connect $net
    lappend pins [sta_pin $load]
  }
  set inst [db_inst [insert_buffer -load_pins $pins -buffer_cell $master \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name]]
  lappend hand_built $inst
  return $inst
}

# macro branches
# The macros of each kind form a cluster with a branch of its own from the
# root mux: a root buffer at the mux, a chain of buffers about every 80 um to
# the cluster's centre, and a buffer beside each macro. Delay buffers at the
# head of each chain then put the macros 45 ps ahead of the mean register
# arrival at SS. The register trees carry none of this load.
set branch_buffer BUFx12f_ASAP7_75t_SL
set macro_tap_buffer BUFx16f_ASAP7_75t_SL
set macro_lead 45.0
set branch_step [dbu 80.0]
set clusters {}
foreach clock $functional_clocks {
  set by_kind [dict create]
  dict for {key sinks} $macro_pins {
    lassign $key sink_clock macro_name
    if {$sink_clock eq $clock} {
      dict lappend by_kind [[[$block findInst $macro_name] getMaster] getName] $sinks
    }
  }
  set gate_of_kind [dict create]
  set index 0
  dict for {gate_name gate_sinks} $memory_gates {
    lassign $gate_sinks gate_clock pins
    if {$gate_clock eq $clock} {
      set kind gated$index
      dict set gate_of_kind $kind [$block findInst $gate_name]
      foreach pin $pins {
        dict lappend by_kind $kind [list $pin]
      }
      incr index
    }
  }
  if {[dict size $by_kind] == 0} {
    continue
  }
  set mux [[mux_output $clock] getInst]
  lassign [$mux getLocation] mux_x mux_y
  set name [string map {ck_ ""} $clock]_macro
  set heads {}
  dict for {kind groups} $by_kind {
    set sum_x 0
    set sum_y 0
    foreach sinks $groups {
      lassign [iterm_centre [lindex $sinks 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $groups]}]
    set centre_y [expr {$sum_y / [llength $groups]}]

    # built from the macros back towards the mux on a scratch net
    set node [odb::dbNet_create $block ${name}_${kind}]
    set inputs {}
    foreach sinks $groups {
      lassign [iterm_centre [lindex $sinks 0]] x y
      lappend inputs [[drive_from $node $sinks $macro_tap_buffer $x $y ${name}_tap] findITerm A]
    }
    if {[dict exists $gate_of_kind $kind]} {
      set head [dict get $gate_of_kind $kind]
      set gate_net [output_net $head]
      foreach input $inputs {
        $input disconnect
        $input connect $gate_net
      }
      [clock_input $head] connect $node
      $head setLocation $centre_x $centre_y
      $head setPlacementStatus PLACED
      lappend hand_built $head
    } else {
      set head [drive_from $node $inputs $branch_buffer $centre_x $centre_y ${name}_node]
    }
    set length [expr {abs($centre_x - $mux_x) + abs($centre_y - $mux_y)}]
    set stages [expr {int($length / $branch_step)}]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set along [expr {$stage * $length / double($stages + 1)}]
      if {$along < abs($centre_x - $mux_x)} {
        set x [expr {$mux_x + round($along) * ($centre_x > $mux_x ? 1 : -1)}]
        set y $mux_y
      } else {
        set x $centre_x
        set y [expr {$mux_y + round($along - abs($centre_x - $mux_x)) * ($centre_y > $mux_y ? 1 : -1)}]
      }
      set head [drive_from $node [list [clock_input $head]] $branch_buffer $x $y ${name}_chain]
    }
    [clock_input $head] disconnect
    odb::dbNet_destroy $node
    [clock_input $head] connect [[mux_output $clock] getNet]
    lappend heads [clock_input $head]
    if {[dict exists $gate_of_kind $kind]} {
      set kind [[dict get $gate_of_kind $kind] getName]
    }
    lappend clusters [list $clock $kind $head $groups]
  }
  drive_from [[mux_output $clock] getNet] $heads $branch_buffer $mux_x [expr {$mux_y - 2 * $row_step}] ${name}_root
}
detailed_placement
estimate_parasitics -placement

proc cluster_arrival {cluster} {
  lassign $cluster clock kind head groups
  set times {}
  foreach sinks $groups {
    foreach sink $sinks {
      lappend times [rising_arrival [sta_pin $sink] func_ss $clock]
    }
  }
  return [mean $times]
}

# The latest cluster sets the pace: where it is less than 45 ps ahead, the
# register tree waits for it behind delay buffers at its root. Every other
# cluster then waits for its own target.
proc latest_lead {clock} {
  global clusters
  set latest {}
  foreach cluster $clusters {
    if {[lindex $cluster 0] eq $clock} {
      lappend latest [cluster_arrival $cluster]
    }
  }
  return [expr {[mean_register_arrival $clock func_ss] - [tcl::mathfunc::max {*}$latest]}]
}

set_mode func
foreach clock [lsort -unique [lmap cluster $clusters {lindex $cluster 0}]] {
  set tree_roots {}
  foreach iterm [[[mux_output $clock] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match *_macro_root* [[$iterm getInst] getName]]} {
      lappend tree_roots $iterm
    }
  }
  set added [pad_loads $tree_roots $macro_lead [list latest_lead $clock] [string map {ck_ ""} $clock]_register_delay]
  puts [format "cts: %s registers wait %d delay buffers for the macros, %.1f ps ahead of the latest" $clock $added \
    [latest_lead $clock]]
}
foreach cluster $clusters {
  lassign $cluster clock kind head groups
  set target [expr {[mean_register_arrival $clock func_ss] - $macro_lead}]
  set added [pad_loads [list [clock_input $head]] $target [list cluster_arrival $cluster] [string map {ck_ ""} $clock]_macro_delay]
  puts [format "cts: %s macros on %s, %.1f ps ahead of the registers after %d delay buffers" $kind $clock \
    [expr {$target + $macro_lead - [cluster_arrival $cluster]}] $added]
}

# equal trees
# All three trees take the same latency from their muxes, because in shift
# mode they all hang on ck_scan; ck_core and ck_host, which are timed
# against each other, then take the same mean arrival from their ports.
set_mode func
proc mux_loads {clock} {
  set loads {}
  foreach iterm [[[mux_output $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_latency {clock} {
  return [expr {[mean_register_arrival $clock func_ss] - [pin_arrival [[mux_output $clock] getInst] Y $clock func_ss]}]
}

set latency [dict create]
foreach clock $functional_clocks {
  dict set latency $clock [tree_latency $clock]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]
foreach clock $functional_clocks {
  set added [pad_loads [mux_loads $clock] $target [list tree_latency $clock] [string map {ck_ ""} $clock]_tree_delay]
  puts [format "cts: %s tree %.1f ps from its mux after %d delay buffers" $clock [tree_latency $clock] $added]
}

set arrival [dict create]
foreach clock {ck_core ck_host} {
  dict set arrival $clock [mean_register_arrival $clock func_ss]
}
set target [tcl::mathfunc::max {*}[dict values $arrival]]
foreach clock {ck_core ck_host} {
  set added [pad_loads [list [[[mux_output $clock] getInst] findITerm A1]] $target \
    [list mean_register_arrival $clock func_ss] [string map {ck_ ""} $clock]_root_delay]
  puts [format "cts: %s registers at %.1f ps from the port after %d delay buffers" $clock \
    [mean_register_arrival $clock func_ss] $added]
}
detailed_placement
estimate_parasitics -placement

# small clocks
# A gate or mux that drives registers straight gets a buffer, so that every
# clock net has a tree.
foreach clock $functional_clocks {
  foreach net [clock_nets [[mux_output $clock] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![is_clock_gate $inst] && $inst ne [[mux_output $clock] getInst]} {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        incr direct
      }
    }
    if {$direct > 0} {
      lassign [$inst getLocation] x y
      set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_SL \
        -location [list [microns $x] [microns $y]] -buffer_name clock_leaf -net_name clock_leaf]
      puts "cts: [$inst getName] drove $direct registers straight, now through [[db_inst $buffer] getName]"
    }
  }
}

# trunks
# Nets of the clock networks that drive no register take double spacing;
# leaf nets keep the default rule. The kit's width tables allow no double
# width on M2 to M7 (the next width is five times the least), and the router
# tapers such wires back to the least width anyway.
create_ndr -name clock_trunk -spacing *2
set trunks [list ck_scan ck_core ck_host ck_ring]
foreach inst $hand_built {
  if {[string match ck_scan_trunk* [$inst getName]]} {
    lappend trunks [[output_net $inst] getName]
  }
}
foreach clock $functional_clocks {
  foreach net [clock_nets [[mux_output $clock] getNet]] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend trunks [$net getName]
    }
  }
}
foreach net [lsort -unique $trunks] {
  assign_ndr -ndr clock_trunk -net $net
}
puts "cts: [llength [lsort -unique $trunks]] trunk nets at double spacing"

foreach inst $hand_built {
  set_dont_touch [$inst getName]
}
detailed_placement
write_db $results/4_1_cts_tree.odb

# timing repair
# The constraints are read again, so that the port budgets count from the
# built trees.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set fd [open $reports/cts_tree.txt w]
report_clock_trees $fd
close $fd

# A level may hold the scan enable tree as built (SCAN_ENABLE_HELD). Both
# modes hold scan_en constant, so repair sees no slew on it and may shrink
# its buffers: release 3.1's first layouts had level buffers cut from BUFx4
# to BUFx2, which left 328 ps at leaf inputs at SS (run p3).
if {[info exists ::env(SCAN_ENABLE_HELD)] && $::env(SCAN_ENABLE_HELD) ne ""} {
  set held_enables 0
  foreach inst [$block getInsts] {
    if {[regexp {^scan_en_(leaf|level[0-9]+)_[0-9]+_buffer$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held_enables
    }
  }
  puts "cts: $held_enables scan enable buffers held"
}

set setup_margin 10.0
set hold_margin 10.0
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $results/4_cts.odb

# figures
set fd [open $reports/cts_summary.txt w]
report_slacks $fd
report_clock_trees $fd
set cell_area [report_area $fd]
report_hold_buffers $fd [hold_buffer_names] $cell_area
close $fd
report_checks -path_delay max -scene func_ss -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup.txt
report_checks -path_delay min -scene func_ff -group_path_count 5 > $reports/cts_hold.txt
puts [exec cat $reports/cts_summary.txt]
