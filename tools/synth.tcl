lassign $argv out_dir sdc_files
set sources [lrange $argv 2 end]
set top avocet_pims
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, RVT first so that flops and clock cells come from it
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# macros last: their libraries are in ns and the first library sets the unit
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} {
    set macros $::env(MACRO_MASTERS)
}
foreach macro $macros {
    read_liberty $libs/$macro.lib
}

# Every flop must have a scan twin for the swap after the floorplan, so only DFFHQN and DFFLQN
# remain, in RVT. Scan flops come from that swap, and the weak xp cells are barred as in layout.
set_dont_use [list \
    DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* \
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL \
    *x1p*_ASAP7* *xp*_ASAP7*]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# registers as written, for the rtl check and the register pairing of equivalence
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set include_options {}
foreach folder [expr {[info exists ::env(INCLUDE_DIRS)] ? $::env(INCLUDE_DIRS) : ""}] {
    lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options $sources

# The constraint files are joined into one in their order, because gatesyn ends
# the variables of each file that it reads, and the grade's file sets the
# periods for the next.
set sdc $out_dir/func.sdc
set joined [open $sdc w]
foreach file $sdc_files {
    set part [open $file]
    puts $joined [read -nonewline $part]
    close $part
}
close $joined
read_sdc -read_dir /opt/signoff $sdc

# The clock-gate wrappers instantiate ICG cells. An always-enabled gate would otherwise be
# dissolved, and the scan flow needs every gate's test enable.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
