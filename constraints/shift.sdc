# clocks
create_clock -name ck_scan -period 10000 [get_ports ck_scan]
set_clock_uncertainty -setup 100 [get_clocks ck_scan]
set_clock_uncertainty -hold 8 [get_clocks ck_scan]

# shift mode
# scan_mode high makes the three root muxes pass ck_scan, so every flop shifts on the one clock.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan inputs of the flops and holds every clock gate open by its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# scan ports on ck_scan
set scan_clock [at_mean_arrival ck_scan]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$scan_clock -max 5000 $scan_inputs
set_input_delay {*}$scan_clock -min 2500 $scan_inputs
set_output_delay {*}$scan_clock -max 5000 $scan_outputs
set_output_delay {*}$scan_clock -min 0 $scan_outputs

# functional ports
# Host, DFI and ring ports are not observed while the chains shift, so they are cut. They carry a
# nominal delay on ck_scan so that they still count as constrained inputs and outputs.
set functional_inputs [get_ports -filter "direction == input" {host_* dfi* ring_*}]
set functional_outputs [get_ports -filter "direction == output" {host_* dfi* ring_*}]
set_input_delay -clock ck_scan 0 $functional_inputs
set_output_delay -clock ck_scan 0 $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# resets
# The resets stay asynchronous at the pins in this mode too and enter two-flop synchronizers. One
# core period bounds the wire to the first stage, and hold is meaningless for an asynchronous edge.
# A speed grade sets core_period in a file of its own, read ahead of this one.
if {![info exists core_period]} {
    set core_period 1111
}
set resets [get_ports rst_*]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
