# usage: sta -no_init -exit gate_power.tcl, with GATE_DUTY (the enable duty table), GATE_POWER (output)
# and GATE_WORK (a folder) in the environment
set kit $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $kit/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib

# the two sizes that bound the gate of each group, each at its own output load
set sizes {
  upper ICGx8DC_ASAP7_75t_SL 0.025
  lower ICGx4_ASAP7_75t_SL 0.010
}
set netlist [file join $::env(GATE_WORK) gate_probe.v]
set handle [open $netlist w]
puts $handle "module gate_probe (input ck, input ena, input se, output upper, output lower);"
foreach {name cell load} $sizes {
  puts $handle "  $cell u_$name (.CLK(ck), .ENA(ena), .SE(se), .GCLK($name));"
}
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design gate_probe

set_cmd_units -time ns -capacitance pF
create_clock -name ck -period 1.0 [get_ports ck]
set_input_transition 0.02 [get_ports ck]
foreach {name cell load} $sizes {
  set_load $load [get_ports $name]
}

set memory_gates {
  u_bcast.u_vec_ram.u_gate
  u_seq0.u_uop_ram.u_gate
  u_seq1.u_uop_ram.u_gate
  u_collector.g_bank\[0\].u_psum.u_read_gate
  u_collector.g_bank\[0\].u_psum.u_write_gate
  u_collector.g_bank\[1\].u_psum.u_read_gate
  u_collector.g_bank\[1\].u_psum.u_write_gate
  u_ingress.u_fifo.u_write_gate
  u_ingress.u_fifo.u_read_gate
}
set input [open $::env(GATE_DUTY)]
set rows {}
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lsearch -exact $memory_gates [lindex $fields 0]] >= 0} {
    lappend rows [lindex $fields 1] [lindex $fields 2] [lindex $fields 8]
  }
}
close $input
if {[llength $rows] != 27} {
  puts "Error: [expr {[llength $rows] / 3}] of the nine memory gates in $::env(GATE_DUTY)"
  exit 1
}

# Each enable is taken as toggling around every open cycle, which bounds its own
# power from above.
set output [open $::env(GATE_POWER) w]
puts $output "gate\tclock_period_ns\tduty\tcell\tload_ff\tmw\tlower_cell\tlower_load_ff\tlower_mw"
foreach {gate period duty} $rows {
  set rate [expr {2.0e9 / $period}]
  sta::set_power_input_port_activity [get_ports ck] $rate 0.5
  sta::set_power_input_port_activity [get_ports ena] [expr {$rate * min($duty, 1.0 - $duty)}] $duty
  sta::set_power_input_port_activity [get_ports se] 0 0
  set line [list $gate $period $duty]
  foreach {name cell load} $sizes {
    sta::set_power_pin_activity [get_pins u_$name/GCLK] [expr {$rate * $duty}] [expr {$duty / 2.0}]
    set total [lindex [sta::instance_power [get_cells u_$name] [sta::cmd_scene]] 3]
    lappend line $cell [format %.0f [expr {$load * 1000.0}]] [format %.5f [expr {$total * 1000.0}]]
  }
  puts $output [join $line \t]
}
close $output
