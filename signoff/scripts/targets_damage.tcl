source [file dirname [info script]]/../../flow/platform.tcl
source [file dirname [info script]]/spare_common.tcl

set layout $::env(CHECK_LAYOUT)
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_lefs
  read_def $layout
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# threshold: cells move to their SLVT twins until 35 % are SLVT
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend cells $inst
  }
}
set wanted [expr {int(0.35 * [llength $cells])}]
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr slvt
  }
}
puts "targets damage: $slvt of [llength $cells] cells are SLVT"

# Skew: one ck_core register takes its clock straight from the port. Both
# nets lose their wires, which no longer fit their pins.
set port_net [[$block findBTerm ck_core] getNet]
foreach inst $cells {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"
    || [spare_fields [$inst getName]] ne {}} {
    continue
  }
  if {[[$clock getNet] getName] ne [$port_net getName]} {
    foreach net [list [$clock getNet] $port_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $clock disconnect
    $clock connect $port_net
    puts "targets damage: [$inst getName] clocked from the ck_core port"
    break
  }
}

# Spare flops, where the level has them: one loses its clock pin's net and
# another takes the output of a clock gate.
set spare_flops {}
foreach inst $cells {
  set fields [spare_fields [$inst getName]]
  if {$fields ne {} && [dict exists $spare_flop_clocks [lindex $fields 3]]} {
    lappend spare_flops $inst
  }
}
# With spares in use, the flop behind the gate is the first of the ECO
# record, because an ECO register must never hang behind a clock gate.
if {[info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED) ne ""} {
  set fd [open $::env(CHECK_SPARE_USED)]
  foreach line [split [read $fd] \n] {
    lassign [split $line \t] name cell
    set index [lsearch -exact [lmap inst $spare_flops {$inst getName}] $name]
    if {[string match DFF* $cell] && $index >= 0} {
      set used [lindex $spare_flops $index]
      set spare_flops [linsert [lreplace $spare_flops $index $index] 1 $used]
      break
    }
  }
  close $fd
}
if {[llength $spare_flops] >= 2} {
  set gated_net NULL
  foreach inst $cells {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      set gated_net [[$inst findITerm GCLK] getNet]
      break
    }
  }
  lassign $spare_flops unclocked gated
  foreach flop [list $unclocked $gated] {
    set net [[$flop findITerm CLK] getNet]
    foreach touched [list $net $gated_net] {
      if {$touched ne "NULL" && [$touched getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched getWire]
      }
    }
    [$flop findITerm CLK] disconnect
  }
  [$gated findITerm CLK] connect $gated_net
  puts "targets damage: spare flop [$unclocked getName] unclocked"
  puts "targets damage: spare flop [$gated getName] behind a clock gate on [$gated_net getName]"
}

# Skew: the write clock of one host ingress register file comes through a
# delay cell and a buffer, which make it the last ck_host sink by far. Both
# are placed at the pin and their nets are left without wires.
foreach file [corner_libraries ss] {
  read_liberty $file
}
set late_macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set late_macro $inst
    break
  }
}
set write_clock [$late_macro findITerm wclk]
if {[[$write_clock getNet] getWire] ne "NULL"} {
  odb::dbWire_destroy [[$write_clock getNet] getWire]
}
set pin_box [$write_clock getBBox]
set location [list [expr {[$pin_box xCenter] / $dbu}] [expr {[$pin_box yCenter] / $dbu}]]
set write_clock_pin [get_pins [string map {\[ \\\[ \] \\\]} [$late_macro getName]]/wclk]
set delay_cells {HB2xp67_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
foreach cell $delay_cells {
  insert_buffer -load_pins $write_clock_pin -buffer_cell $cell -location $location \
    -buffer_name late_wclk -net_name late_wclk
}
puts "targets damage: [get_full_name $write_clock_pin] behind [llength $delay_cells] delay cells"

# floorplan record at 50 % utilization on this core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set fd [open $::env(CHECK_DAMAGED_RECORD) w]
puts $fd [format "cell_area_um2 %.1f" [expr {0.50 * $core_area - $macro_area}]]
puts $fd [format "macro_area_um2 %.1f" $macro_area]
puts $fd [format "core_area_um2 %.1f" $core_area]
close $fd

# Where the level has a final ceiling, unconnected buffers at the place of
# the first cell take the final utilization half a point over it.
if {[info exists ::env(CHECK_FINAL_MAX)] && $::env(CHECK_FINAL_MAX) ne ""} {
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ([$master getType] ni {CORE_SPACER ENDCAP} \
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]])} {
      set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  set wanted [expr {($::env(CHECK_FINAL_MAX) + 0.005) * $core_area - $used_area}]
  set filler [$db findMaster BUFx2_ASAP7_75t_R]
  set filler_area [expr {[$filler getWidth] * [$filler getHeight] / ($dbu * $dbu)}]
  lassign [[lindex $cells 0] getLocation] x y
  set added 0
  while {$added * $filler_area < $wanted} {
    set extra [odb::dbInst_create $block $filler targets_damage_$added]
    $extra setLocation $x $y
    $extra setPlacementStatus PLACED
    incr added
  }
  puts [format "targets damage: %d unconnected buffers, %.1f um2, over the final ceiling" $added \
    [expr {$added * $filler_area}]]
}

write_def $::env(CHECK_DAMAGED_LAYOUT)
