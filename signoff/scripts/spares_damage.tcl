source [file dirname [info script]]/../../flow/platform.tcl
source [file dirname [info script]]/spare_common.tcl

read_db $::env(CHECK_SPARE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Modules with a cell in use are neither deleted nor damaged.
set record [expr {[info exists ::env(CHECK_SPARE_USED)] ? $::env(CHECK_SPARE_USED) : ""}]
set listed {}
if {$record ne ""} {
  set fd [open $record]
  set lines [lsearch -all -inline -not [split [string trim [read $fd]] \n] {}]
  close $fd
  set listed [lmap line $lines {lindex [split $line \t] 0}]
}
set modules [dict create]
set used_modules {}
foreach inst [$block getInsts] {
  set fields [spare_fields [$inst getName]]
  if {$fields ne {}} {
    lassign $fields region x y kind
    dict set modules spare_${region}_x${x}_y${y} $kind $inst
    if {[$inst getName] in $listed} {
      lappend used_modules spare_${region}_x${x}_y${y}
    }
  }
}
if {[dict size $modules] < 8} {
  error "spares damage: [dict size $modules] modules, eight are needed"
}

proc member {module kind} {
  global modules
  return [dict get $modules $module $kind]
}

# Spare gates and their tie nets are dont_touch, which forbids any change of
# their pins, so each edit frees the cell and both nets for a moment.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set nets [lsearch -all -inline -not [list [$iterm getNet] $net] NULL]
  set held [lmap object [list $inst {*}$nets] {$object isDoNotTouch}]
  foreach object [list $inst {*}$nets] {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object [list $inst {*}$nets] state $held {
    $object setDoNotTouch $state
  }
}

# The module whose loss leaves cells farthest from any other is deleted,
# so that the distance check must see it.
set outlines {}
dict for {module members} $modules {
  set box {}
  dict for {kind inst} $members {
    set cell [$inst getBBox]
    if {$box eq {}} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
        [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
    }
  }
  lappend outlines [list $module {*}$box]
}
set stranded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} \
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell [$inst getBBox]
  set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set first {}
  set second {}
  foreach outline $outlines {
    lassign $outline module x0 y0 x1 y1
    set d [expr {max($x0 - $cx, 0, $cx - $x1) + max($y0 - $cy, 0, $cy - $y1)}]
    if {$first eq {} || $d < [lindex $first 0]} {
      set second $first
      set first [list $d $module]
    } elseif {$second eq {} || $d < [lindex $second 0]} {
      set second [list $d $module]
    }
  }
  set module [lindex $first 1]
  if {![dict exists $stranded $module] || [lindex $second 0] > [dict get $stranded $module]} {
    dict set stranded $module [lindex $second 0]
  }
}
set deleted {}
set farthest 0
dict for {module distance} $stranded {
  if {$distance > $farthest && $module ni $used_modules} {
    set deleted $module
    set farthest $distance
  }
}
set tie_net [$block findNet ${deleted}_low]
$tie_net setDoNotTouch 0
dict for {kind inst} [dict get $modules $deleted] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy $tie_net
dict unset modules $deleted
puts [format "spares damage: distance: %.2f um, module %s deleted" \
  [expr {$farthest / double([$block getDbUnitsPerMicron])}] $deleted]

set free_modules {}
foreach module [lsort [dict keys $modules]] {
  if {$module ni $used_modules} {
    lappend free_modules $module
  }
}
lassign $free_modules first second third fourth fifth sixth seventh

# one input on another module's tie net
reconnect [member $first nand2_0] A [$block findNet ${second}_low]
puts "spares damage: spare inputs: ${first}_nand2_0/A on ${second}_low"

# one output connected, to an input of its own module
set net [odb::dbNet_create $block spare_damage_output]
reconnect [member $second inv_0] Y $net
reconnect [member $second inv_1] A $net
puts "spares damage: spare outputs: ${second}_inv_0/Y drives spare_damage_output"

# one gate free of dont_touch
[member $third aoi21] setDoNotTouch 0
puts "spares damage: spare dont_touch: ${third}_aoi21"

# one module short of a kind, and a cell named off the convention
set gate [member $fourth aoi22]
set location [$gate getLocation]
set tie_net [$block findNet ${fourth}_low]
set held [$tie_net isDoNotTouch]
$tie_net setDoNotTouch 0
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
$tie_net setDoNotTouch $held
set stray [odb::dbInst_create $block [$db findMaster [dict get $spare_kind_cells nand2_0]] spare_damage_nand2]
$stray setLocation {*}$location
$stray setPlacementStatus FIRM
puts "spares damage: spare modules complete: $fourth (missing aoi22"
puts "spares damage: spare names: spare_damage_nand2"

# one flop clocked behind a clock gate
set gated_net NULL
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set gated_net [[$inst findITerm GCLK] getNet]
    break
  }
}
reconnect [member $fifth dff_ck_core] CLK $gated_net
puts "spares damage: spare flops: ${fifth}_dff_ck_core (on [$gated_net getName] behind a clock gate)"

# One flop stitched into a chain: it takes the scan input net of a scan flop
# and drives that flop's scan input. The chain check names the net at the
# last flop or port before a break, so the scan flop is the first whose scan
# input comes straight from one, not through hold buffers.
set scan_flop NULL
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0 \
    || ($driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]])} {
    set scan_flop $inst
    break
  }
}
if {$scan_flop eq "NULL"} {
  error "spares damage: no scan flop takes its scan input straight from a flop or port"
}
set chain_net [[$scan_flop findITerm SI] getNet]
set flop [member $sixth dff_ck_core]
reconnect $flop D $chain_net
set net [odb::dbNet_create $block spare_damage_chain]
reconnect $flop QN $net
reconnect $scan_flop SI $net
puts "spares damage: chain: at net [$chain_net getName], ${sixth}_dff_ck_core before [$scan_flop getName]/SI"

# On a level with spares in use, the record loses its last cell and lists a
# spare that is not in use.
if {$record ne ""} {
  set dropped [lindex [split [lindex $lines end] \t] 0]
  set idle [[member $seventh xor2] getName]
  set fd [open $::env(CHECK_DAMAGED_RECORD) w]
  puts $fd [join [lrange $lines 0 end-1] \n]
  puts $fd [join [list $idle [[[member $seventh xor2] getMaster] getName] "damage" "0.000 0.000"] \t]
  close $fd
  puts "spares damage: spare use: $dropped in use but not in the ECO record"
  puts "spares damage: spare use: $idle in the ECO record but not in use"
}

write_db $::env(CHECK_DAMAGED_DB)
