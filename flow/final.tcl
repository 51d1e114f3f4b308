# fill
# Plain fill cells of each threshold flavor, so that each gap takes the
# implant of its neighbours. Decap cells placed after routing can break the
# spacing to wires.
remove_fillers
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# every row is full
set dbu [$block getDbUnitsPerMicron]
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [$box dx] * [$box dy]}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free [expr {$free - [$box dx] * [$box dy]}]
  }
}
puts [format "$stage: %.2f um2 of the rows left open" [expr {$free / double($dbu * $dbu)}]]

# final database, DEF and netlist
write_db $results/$stage_odb
write_db $final/avocet_pims.odb
write_def $final/avocet_pims.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final/avocet_pims.v

# parasitics for the hand-off and the figures
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/avocet_pims.spef
read_spef $final/avocet_pims.spef
file copy -force $final/avocet_pims.spef $results/[file rootname $stage_odb].spef

set fd [open $reports/${stage}_summary.txt w]
report_slacks $fd
report_clock_trees $fd
set cell_area [report_area $fd]
report_hold_buffers $fd [hold_buffer_names] $cell_area
close $fd
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
report_checks -path_delay max -scene func_ss -group_path_count 5 -fields {slew cap fanout} > $reports/${stage}_setup.txt
report_checks -path_delay min -scene func_ff -group_path_count 5 > $reports/${stage}_hold.txt
puts [exec cat $reports/${stage}_summary.txt]
