# clocks
# A speed grade sets core_period in a file of its own, read ahead of this one.
# ck_host runs at half the ck_core rate from the same PLL.
if {![info exists core_period]} {
    set core_period 1111
}
set host_period [expr {2 * $core_period}]

create_clock -name ck_core -period $core_period [get_ports ck_core]
set_clock_uncertainty -setup 33 [get_clocks ck_core]
set_clock_uncertainty -hold 8 [get_clocks ck_core]

create_clock -name ck_host -period $host_period [get_ports ck_host]
set_clock_uncertainty -setup 67 [get_clocks ck_host]
set_clock_uncertainty -hold 8 [get_clocks ck_host]

create_clock -name ck_ring -period 10000 [get_ports ck_ring]
set_clock_uncertainty -setup 100 [get_clocks ck_ring]
set_clock_uncertainty -hold 8 [get_clocks ck_ring]

# functional mode
# scan_mode low makes each root mux pass its functional clock and keeps ck_scan out of the trees.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low selects the functional data pins of the scan flops and leaves clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their own delays take twice the derate.
# A level reads only the macros that it has.
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells] > 0} {
        set_timing_derate -cell_delay -early 0.90 $cells
        set_timing_derate -cell_delay -late 1.10 $cells
    }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [get_ports -filter "direction == output" host_*]
set_load 5 [get_ports -filter "direction == output" dfi*]
set_load 5 [get_ports -filter "direction == output" ring_*]
set_load 5 [get_ports -filter "direction == output" scan_*]

source /opt/signoff/sdc.tcl

# host interface on ck_host
set host_clock [at_mean_arrival ck_host]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$host_clock -max 1100 $host_inputs
set_input_delay {*}$host_clock -min 550 $host_inputs
set_output_delay {*}$host_clock -max 1100 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# dfi on ck_core
set core_clock [at_mean_arrival ck_core]
set dfi_inputs [get_ports -filter "direction == input" dfi*]
set dfi_outputs [get_ports -filter "direction == output" dfi*]
set_input_delay {*}$core_clock -max 445 $dfi_inputs
set_input_delay {*}$core_clock -min 222 $dfi_inputs
set_output_delay {*}$core_clock -max 445 $dfi_outputs
set_output_delay {*}$core_clock -min 0 $dfi_outputs

# register ring on ck_ring
set ring_clock [at_mean_arrival ck_ring]
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 2500 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# ck_ring and ck_core crossings
# ck_ring is asynchronous to ck_core and is crossed only by the register handshake, whose request and
# acknowledge pass two-flop synchronizers. A bound of one core period keeps the held address and data
# ahead of the synchronized request, and hold has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ck_ring] -to [get_clocks ck_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_ring]
set_false_path -hold -from [get_clocks ck_ring] -to [get_clocks ck_core]
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_ring]

# resets
# The resets are asynchronous at the pins and enter two-flop synchronizers in their own domains. One
# core period bounds the wire to the first stage, and hold is meaningless for an asynchronous edge.
set resets [get_ports rst_*]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# scan ports
# A virtual tester clock gives the scan data ports a nominal delay, so that they count as constrained
# without starting a crossing into the domains that the chains pass through.
create_clock -name ck_tester -period 10000
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay -clock ck_tester 0 $scan_inputs
set_output_delay -clock ck_tester 0 $scan_outputs

# The chains are not observed while functional, so the scan data ports are cut.
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs
