source [file dirname [info script]]/platform.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(THREADS)

read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# queries
# a register by its RTL name
proc find_inst {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $name\$] $name\$ $inst_name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal eco: [$net getName] has no driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc place_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the gate behind a chain of buffers
proc logic_driver {net} {
  set inst [[driver $net] getInst]
  while {[string match BUF* [master_of $inst]]} {
    set inst [[driver [lindex [input_nets $inst] 0]] getInst]
  }
  return $inst
}

# the net of the other polarity, taken from an inverter on the net
proc inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
      return [[driver_pin $inst] getNet]
    }
  }
  error "metal eco: no inverter on [$net getName]"
}

proc driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal eco: [$inst getName] has no output"
}

# Every register stores its RTL value, so a flop's QN carries the complement.

# core reset, active low
# The nets of the reset's buffer tree below the synchronizer all carry it.
set reset_flop [find_inst u_core_reset_sync.rst_out]
set reset_nets [list [pin_net $reset_flop QN]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [master_of $inst]]} {
      lappend reset_nets [[driver_pin $inst] getNet]
    }
  }
}

# CTRL load enable and its complement, the select of the enable's hold mux
set enable_flop [find_inst u_regs.run_enable]
set enable_mux [logic_driver [pin_net $enable_flop D]]
set load_net ""
foreach net [input_nets $enable_mux] {
  set source [[driver $net] getInst]
  if {[string match INV* [master_of $source]] && [lindex [input_nets $source] 0] in [input_nets $enable_mux]} {
    set load_net [lindex [input_nets $source] 0]
    set load_inverted $net
  }
}
if {$load_net eq ""} {
  error "metal eco: no load enable found at [$enable_mux getName]"
}

# register access: the nets that every read data bit's hold mux shares
set read_flops {}
foreach bit {0 1 2 3} {
  lappend read_flops [find_inst "u_regs.reg_rdata\[$bit\]"]
}
set access_nets {}
foreach net [input_nets [logic_driver [pin_net [lindex $read_flops 0] D]]] {
  set shared 1
  foreach flop [lrange $read_flops 1 end] {
    if {$net ni [input_nets [logic_driver [pin_net $flop D]]]} {
      set shared 0
    }
  }
  if {$shared} {
    lappend access_nets $net
  }
}
foreach net $access_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [master_of [$iterm getInst]]]} {
      lappend access_nets [[driver_pin [$iterm getInst]] getNet]
    }
  }
}

# CTRL read select: the load enable's address terms, without the write access
set select_nets {}
foreach net [input_nets [[driver $load_net] getInst]] {
  set access_term 0
  foreach term [input_nets [[driver $net] getInst]] {
    if {$term in $access_nets} {
      set access_term 1
    }
  }
  if {!$access_term} {
    lappend select_nets $net
  }
}
if {[llength $select_nets] != 2} {
  error "metal eco: CTRL select has [llength $select_nets] terms"
}

# Read data bits 1 and 2: the pin that takes the inverted read value, or one
# factor of it where the access terms join the value in the same gate.
proc read_value_pin {flop} {
  global access_nets
  set gate [logic_driver [pin_net $flop D]]
  set feedback [pin_net $flop QN]
  set candidates {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $feedback && $net ni $access_nets} {
      lappend candidates $iterm
    }
  }
  if {[llength $candidates] != 1} {
    error "metal eco: [llength $candidates] value pins at [$gate getName]"
  }
  set pin [lindex $candidates 0]
  set source [[driver [$pin getNet]] getInst]
  set joined 0
  foreach net [input_nets $source] {
    if {$net in $access_nets} {
      set joined 1
    }
  }
  if {!$joined} {
    return $pin
  }
  set factors {}
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ni $access_nets} {
      lappend factors $iterm
    }
  }
  return [lindex $factors end]
}

# A scheduler's phyupd request register feeds the update acknowledge and the
# ACTab decision. Every functional load other than the acknowledge's own gate
# is on the ACTab branch and takes the hold bit.
proc request_cuts {unit} {
  set flop [find_inst $unit.phyupd_req_pin]
  set low [pin_net $flop QN]
  set high [inverted $low]
  set ack_gate [logic_driver [pin_net [find_inst $unit.phyupd_ack] D]]
  set cuts {}
  foreach {net polarity} [list $low low $high high] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || $inst eq $ack_gate} {
        continue
      }
      if {$polarity eq "low" && [[driver_pin $inst] getNet] eq $high} {
        continue
      }
      lappend cuts [list $iterm $polarity]
    }
  }
  return [list $high $cuts]
}

# A flop's clock path from the port, cell by cell. A flop behind a clock gate
# would miss a CTRL write in a cycle in which the gate is closed.
proc clock_path {flop} {
  set path {}
  set net [pin_net $flop CLK]
  while {[llength [$net getBTerms]] == 0 && [llength $path] < 40} {
    set cell [[driver $net] getInst]
    set path [linsert $path 0 "[$cell getName] ([master_of $cell])"]
    if {[string match ICG* [master_of $cell]]} {
      return [list gated $path]
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] == 0} {
      set inputs [lrange [input_nets $cell] 0 0]
    }
    set net [lindex $inputs 0]
  }
  set path [linsert $path 0 "port [[lindex [$net getBTerms] 0] getName]"]
  return [list free $path]
}

# spare modules
set modules [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_x[0-9]+_y[0-9]+)_([a-z0-9_]+)$} [$inst getName] -> module kind] && $kind ne "tie_low"} {
    dict set modules $module $kind $inst
  }
}
set used_modules [dict create]

# the nearest module with a free cell of every kind asked for
proc claim {kinds point purpose} {
  global modules used_modules
  set best ""
  dict for {module cells} $modules {
    set free [dict keys $cells]
    if {[dict exists $used_modules $module]} {
      set free [dict get $used_modules $module free]
    }
    set taken {}
    foreach kind $kinds {
      set match [lsearch -inline -regexp $free "^${kind}(_\[0-9\])?\$"]
      if {$match eq ""} {
        set taken ""
        break
      }
      lappend taken $match
      set free [lsearch -all -inline -not -exact $free $match]
    }
    if {$taken eq ""} {
      continue
    }
    if {[lsearch -glob $taken dff*] >= 0 && [lindex [clock_path [dict get $cells [lsearch -inline -glob $taken dff*]]] 0] ne "free"} {
      continue
    }
    set far [distance [place_of [dict get $cells [lindex $taken 0]]] $point]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $module $taken $free]
    }
  }
  if {$best eq ""} {
    error "metal eco: no module has $kinds"
  }
  lassign $best far module taken free
  dict set used_modules $module free $free
  set cells {}
  foreach kind $taken {
    set inst [dict get $modules $module $kind]
    lappend cells $inst
    record_spare $inst $purpose
  }
  return $cells
}

# edits, with every net whose pins change
set changed [dict create]
set spare_log {}
set cut_pins {}
proc record_spare {inst purpose} {
  global spare_log
  lappend spare_log [list [$inst getName] [master_of $inst] $purpose [place_of $inst]]
}

proc touch {net} {
  global changed
  dict set changed [$net getName] $net
}

set created {}
proc new_net {name} {
  global block created
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  touch $net
  lappend created $name
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc output {inst pin name} {
  set net [new_net $name]
  [$inst findITerm $pin] connect $net
  return $net
}

foreach module [dict keys $modules] {
  dict for {kind inst} [dict get $modules $module] {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# The load enable crosses the die to both bits through a spare buffer beside
# its driver, which alone cannot drive the wire within the slew limit.
set load_driver [[driver $load_net] getInst]
lassign [claim {buf} [place_of $load_driver] "CTRL load enable to the hold bits"] load_buffer
attach $load_buffer A $load_net
set hold_load [output $load_buffer Y hold_load]

# hold bits
# Each bit's flop stores its complement: set by the reset, loaded with the
# inverted write data, held otherwise. Its QN is the bit, which the module's
# buffer carries to the read-back.
set hold_bits {}
foreach bit {0 1} unit {u_sched0 u_sched1} data_bit {1 2} {
  lassign [request_cuts $unit] request cuts
  if {[llength $cuts] != 1} {
    error "metal eco: $unit has [llength $cuts] ACTab loads of the update request"
  }
  lassign [lindex $cuts 0] cut polarity
  set point [place_of [$cut getInst]]
  set kinds {dff_ck_core inv inv aoi22 nand2 nor2 buf}
  if {$polarity eq "high"} {
    lappend kinds nand2
  }
  lassign [claim $kinds $point "HOLD$bit of $unit"] flop load_inverter mux_inverter aoi22 clear block_gate read_buffer or_gate
  set data [inverted [pin_net [find_inst "u_ring_node.reg_wdata\[$data_bit\]"] QN]]

  set nearest ""
  foreach net $reset_nets {
    set far [distance [place_of [[driver $net] getInst]] [place_of $flop]]
    if {$nearest eq "" || $far < $nearest} {
      set nearest $far
      set reset $net
    }
  }

  set prefix hold$bit
  attach $load_inverter A $hold_load
  set load_low [output $load_inverter Y ${prefix}_load_n]
  attach $aoi22 A1 $hold_load
  attach $aoi22 A2 $data
  attach $aoi22 B1 $load_low
  set bit_net [output $flop QN $prefix]
  attach $aoi22 B2 $bit_net
  set next_low [output $aoi22 Y ${prefix}_next_n]
  attach $mux_inverter A $next_low
  set next [output $mux_inverter Y ${prefix}_next]
  attach $clear A $reset
  attach $clear B $next
  set stored [output $clear Y ${prefix}_d]
  attach $flop D $stored

  # ACTab block: the request or the bit
  attach $block_gate A $request
  attach $block_gate B $bit_net
  if {$polarity eq "low"} {
    set blocked [output $block_gate Y ${prefix}_act_ok]
  } else {
    set clear_low [output $block_gate Y ${prefix}_act_ok]
    attach $or_gate A $clear_low
    attach $or_gate B $clear_low
    set blocked [output $or_gate Y ${prefix}_act_blocked]
  }
  touch [$cut getNet]
  $cut disconnect
  $cut connect $blocked
  lappend cut_pins "[[$cut getInst] getName]/[[$cut getMTerm] getName]"
  attach $read_buffer A $bit_net
  lappend hold_bits [output $read_buffer Y ${prefix}_read]
  puts "metal eco: HOLD$bit in [$flop getName], load [$hold_load getName], data [$data getName], reset [$reset getName], ACTab pin [[$cut getInst] getName]/[[$cut getMTerm] getName] ($polarity)"
}

# read-back
# The CTRL select ANDed with the bit clears the inverted read value, cut
# into the existing read data net.
set first_pin [read_value_pin [find_inst "u_regs.reg_rdata\[1\]"]]
lassign [claim {nand2 inv} [place_of [$first_pin getInst]] "CTRL read select"] select_gate select_inverter
attach $select_gate A [lindex $select_nets 0]
attach $select_gate B [lindex $select_nets 1]
set select_low [output $select_gate Y ctrl_read_select_n]
attach $select_inverter A $select_low
set select [output $select_inverter Y ctrl_read_select]

foreach bit {0 1} data_bit {1 2} {
  set pin [read_value_pin [find_inst "u_regs.reg_rdata\[$data_bit\]"]]
  lassign [claim {inv aoi21} [place_of [$pin getInst]] "read data bit $data_bit"] value_inverter gate
  set value [$pin getNet]
  attach $value_inverter A $value
  set value_high [output $value_inverter Y read_hold${bit}_value]
  attach $gate A1 $select
  attach $gate A2 [lindex $hold_bits $bit]
  attach $gate B $value_high
  set value_low [output $gate Y read_hold${bit}_value_n]
  touch $value
  $pin disconnect
  $pin connect $value_low
  lappend cut_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  puts "metal eco: read data bit $data_bit cut at [[$pin getInst] getName]/[[$pin getMTerm] getName], from [$value getName]"
}

foreach module [dict keys $modules] {
  dict for {kind inst} [dict get $modules $module] {
    if {![string match dff* $kind]} {
      $inst setDoNotTouch 1
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# The changed nets lose their wires and are routed again in a session of
# their own, in which every other net is held as it stands.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set fd [open $reports/metal_eco_nets.txt w]
puts $fd [join [lsort [dict keys $changed]] "\n"]
close $fd
set fd [open $reports/metal_eco_cuts.txt w]
puts $fd [join $cut_pins "\n"]
close $fd
set fd [open $reports/metal_eco_new_nets.txt w]
puts $fd [join [lsort $created] "\n"]
close $fd
set fd [open $reports/metal_eco_clock_paths.txt w]
foreach entry $spare_log {
  set inst [$block findInst [lindex $entry 0]]
  if {[$inst findITerm CLK] ne "NULL"} {
    lassign [clock_path $inst] state path
    puts $fd "[$inst getName] ($state of clock gates):"
    foreach step $path {
      puts $fd "  $step"
    }
  }
}
close $fd
# each spare with the distance to the farthest pin that it drives
set fd [open $reports/metal_eco_spares.txt w]
foreach entry $spare_log {
  lassign $entry name master purpose point
  set farthest 0.0
  set net [[driver_pin [$block findInst $name]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set far [distance $point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      set farthest [expr {max($farthest, $far)}]
    }
  }
  puts $fd [format "%s\t%s\t%s\t%.3f %.3f\t%.1f" $name $master $purpose {*}$point $farthest]
}
close $fd
puts "metal eco: [llength $spare_log] spare cells used, [dict size $changed] nets to route"

write_db $results/9_1_eco_edit.odb
write_def $results/9_1_eco_edit.def
