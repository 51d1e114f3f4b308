source [file dirname [info script]]/platform.tcl

set results $::env(RESULTS_DIR)
set good_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/4_place.def"}]
set check_script [file dirname [info script]]/check_floorplan.tcl

# Runs the check on a damaged copy, which must fail on the line that the
# pattern matches.
set failures 0
proc expect_failure {def pattern fault} {
  global check_script failures
  set ::env(CHECK_DEF) $def
  set status [catch {exec [info nameofexecutable] -exit $check_script} output]
  puts [join [lsearch -all -inline -regexp [split $output \n] {^FAIL|floorplan check}] \n]
  if {$status != 0 && [regexp -line $pattern $output]} {
    puts "ok    the floorplan check rejects $fault"
  } else {
    puts "FAIL  the floorplan check missed $fault"
    incr failures
  }
}

# a copy of the placed DEF with the first input-vector macro turned by 180 degrees
set rotated_def $results/4_place_rotated.def
set fd [open $good_def]
set text [read $fd]
close $fd
set pattern {(\n\s*- \S+ (?:fakeram_256x128|fakeram7_256x256) \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(N|FN)( ;)}
if {![regexp $pattern $text -> head orient tail]} {
  puts "FAIL  no input-vector macro found in $good_def"
  exit 1
}
regsub $pattern $text "\\1S\\3" text
set fd [open $rotated_def w]
puts -nonewline $fd $text
close $fd
expect_failure $rotated_def {^FAIL .* is R180 \(R0 or MY\)$} "a rotated macro"

# A copy with a gap of 10 um between two macros that stood back to back. The
# east one moves with every macro east of it in its row, so that no channel
# narrows; of the rows with room at the core's east edge, the one that moves
# fewest macros is taken.
read_lefs
read_def $good_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift [expr {round(10.0 * $dbu)}]
set core_x1 [[$block getCoreArea] xMax]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved {}
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY" || [$east_box xMin] != [$west_box xMax]
        || [$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin]} {
      continue
    }
    set row {}
    set row_x1 0
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] >= [$east_box xMin] && [$box yMin] < [$east_box yMax] && [$box yMax] > [$east_box yMin]} {
        lappend row $inst
        set row_x1 [expr {max($row_x1, [$box xMax])}]
      }
    }
    if {$core_x1 - $row_x1 >= $shift && ($moved eq {} || [llength $row] < [llength $moved])} {
      set moved $row
      set opened "[$west getName] and [$east getName]"
    }
  }
}
if {$moved eq {}} {
  puts "FAIL  no macros back to back with 10 um of room to their east in $good_def"
  exit 1
}
foreach inst $moved {
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
  $inst setPlacementStatus $status
}
puts "moved [llength $moved] macros 10 um east between $opened"
set gap_def $results/4_place_gap.def
write_def $gap_def
expect_failure $gap_def {^FAIL .* east-west gaps between macros .* 10\.00 um} "a gap of 10 um between macro backs"

exit [expr {$failures > 0}]
