source [file dirname [info script]]/platform.tcl

set results $::env(RESULTS_DIR)
file mkdir $results

read_lefs
read_libraries ss
read_verilog $::env(NETLIST)
link_design avocet_pims
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The west column sets the height: a write band of 52 rows, the vector
# pairs and the ingress row, each on the macro step, make 468 rows. The
# width gives 65% of the synthesized cells, taps and macros.
set core_height 126.36
set core_width 202.23
set core_margin 1.08
set core_x0 [expr {round($core_margin / $site_width) * $site_width}]
set core_y0 [expr {round($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# M4 tracks run through the centres of the macros' pins
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
make_tracks M4 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

proc macros_of {master_name {needed 1}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {$found eq {} && $needed} {
    error "no instance of $master_name in the netlist"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  global dbu
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macro rows start on row boundaries that are also M4 track positions, so
# that the macros' M4 pins lie on tracks.
set macro_y_step [expr {8 * $row_height}]

proc snap_y {y {up 0}} {
  global macro_y_step
  set steps [expr {$y / $macro_y_step}]
  set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $macro_y_step}]
}

proc grid {x} {
  return [expr {round($x * 1000) / 1000.0}]
}

# The west macro of a pair is mirrored so that both pin edges face the
# channel between them.
proc place_pair {west east x y channel} {
  lassign [macro_size $west] width height
  set x [grid $x]
  set y [snap_y $y]
  set east_x [grid [expr {$x + $width + $channel}]]
  place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
  place_macro -macro_name $east -location [list $east_x $y] -orientation R0 -exact
  foreach name [list $west $east] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
  return [list [list [expr {$x + $width}] $y $east_x [expr {$y + $height}]] [grid [expr {$east_x + $width}]]]
}

set channels {}
set wide_channels {}
set channel 8.0
set west_strip 14.0
set write_band 14.04

# Input vectors above the write band, one macro of each half in a pair. Two
# 256x256 macros take the four 256x128's width and face each other across
# what is left of it.
set vector_x0 [expr {$core_x0 + $west_strip}]
set vector_y0 [snap_y [expr {$core_y0 + $write_band}] 1]
set vector_width 82.88
set vector [macros_of fakeram7_256x256 0]
set vector_upper {}
if {$vector ne {}} {
  set vector_channel [expr {$vector_width - 2 * [lindex [macro_size [lindex $vector 0]] 0]}]
  lassign [place_pair {*}$vector $vector_x0 $vector_y0 $vector_channel] box x
  lappend wide_channels $box
  lassign $box x0 y0 x1 y1
  set vector_upper [list $x0 [expr {$y0 + 38.88}] $x1 $y1]
} else {
  set vector [macros_of fakeram_256x128]
  set x $vector_x0
  foreach {west east} [list [lindex $vector 0] [lindex $vector 2] [lindex $vector 1] [lindex $vector 3]] {
    lassign [place_pair $west $east $x $vector_y0 $channel] box x
    lappend wide_channels $box
  }
}
set vector_x1 $x
set vector_y1 [expr {$vector_y0 + [lindex [macro_size [lindex $vector 0]] 1]}]

# ingress, the top of the column, flush with the north edge
set ingress [macros_of fakeregfile_64x64]
set ingress_y0 [snap_y $vector_y1 1]
set x $vector_x0
foreach {west east} $ingress {
  lassign [place_pair $west $east $x $ingress_y0 $channel] box x
}
set ingress_x1 $x

# Micro-ops back to back with the vector block, vertically centred. The
# 14 um lane that the releases kept between them would push the partial
# sums off the east edge.
set micro_op [macros_of fakeram_256x64]
lassign [macro_size [lindex $micro_op 0]] micro_op_width micro_op_height
set micro_op_y0 [snap_y [expr {($core_y0 + $core_y1 - $micro_op_height) / 2}]]
lassign [place_pair {*}$micro_op $vector_x1 $micro_op_y0 $channel] box micro_op_x1
lappend channels $box

# Partial sums, two by two flush with the east edge; each pair holds the
# same two lanes of both banks.
set psum [macros_of fakeregfile_128x64]
lassign [macro_size [lindex $psum 0]] psum_width psum_height
set pair_width [expr {2 * $psum_width + $channel}]
set psum_top_gap 31.0
set psum_x0 [grid [expr {$core_x1 - 2 * $pair_width}]]
if {$psum_x0 - $micro_op_x1 < 14.0} {
  error "partial sums [format %.2f [expr {$psum_x0 - $micro_op_x1}]] um from the micro-ops"
}
set psum_y0 [snap_y [expr {$core_y1 - $psum_top_gap - 2 * $psum_height}]]
foreach lane_pair {0 1 2 3} {
  set x [expr {$psum_x0 + ($lane_pair % 2) * $pair_width}]
  set y [snap_y [expr {$psum_y0 + ($lane_pair / 2) * $psum_height}] 1]
  set bank0 [lindex $psum $lane_pair]
  set bank1 [lindex $psum [expr {$lane_pair + 4}]]
  lappend channels [lindex [place_pair $bank0 $bank1 $x $y $channel] 0]
}

# rows, taps and channel keep-outs
set macro_halo 1.0
set tap_distance 20
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The tap step may leave rows in channels and beside macros bare, since they
# are too short for its pattern; every row without a tap gets one at its middle.
set tap [[ord::get_db] findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_box [$inst getBBox]
    dict lappend taps_by_row [$tap_box yMin] [list [$tap_box xMin] [$tap_box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach span [dict get $taps_by_row [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} {
    continue
  }
  set site [[$row getSite] getWidth]
  set middle [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
  set inst [odb::dbInst_create $block $tap channel_tap_$added]
  $inst setOrient [$row getOrient]
  $inst setLocation $middle [$box yMin]
  $inst setPlacementStatus FIRM
  incr added
}
puts "floorplan: $added taps added in short rows"

set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set fd [open $results/floorplan_area.txt w]
puts $fd "cell_area_um2 [format %.1f $cell_area]"
puts $fd "tap_area_um2 [format %.1f $tap_area]"
puts $fd "macro_area_um2 [format %.1f $macro_area]"
puts $fd "core_area_um2 [format %.1f [expr {$core_width * $core_height}]]"
puts $fd "core_um [format {%.3f %.3f %.3f %.3f} $core_x0 $core_y0 $core_x1 $core_y1]"
close $fd
puts "floorplan: cells [format %.0f $cell_area] um2, taps [format %.0f $tap_area] um2, macros [format %.0f $macro_area] um2,\
  utilization [format %.2f [expr {100 * $utilization}]]%, core [format {%.2f x %.2f} $core_width $core_height] um,\
  die [format {%.2f x %.2f} $die_width $die_height] um, [format %.0f [expr {$die_width * $die_height}]] um2"

# Soft blockages keep global placement out of the channels, which then hold
# the macros' port registers and hold buffers after legalization. The vector
# channels take the broadcast stage, so only their mouths are kept. The
# ingress channels stay open, because with the row flush with the north
# edge they are where the capture register under the host_in pins goes.
foreach box $channels {
  create_blockage -region $box -soft
}
set mouth 10.8
# The wide pair's channel keeps only its read zone open: cells placed beside
# the write pins took the M6 tracks over the east macro that the write data
# turn on, with nets to logic east of the block (run w2).
if {$vector_upper ne {}} {
  create_blockage -region $vector_upper -soft
}
foreach box $wide_channels {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + $mouth}]] -soft
  create_blockage -region [list $x0 [expr {$y1 - $mouth}] $x1 $y1] -soft
}

# pins
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc bus_bits {bus} {
  set bits {}
  foreach name [ports_matching [list "$bus\[*\]"]] {
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend bits $bit
  }
  return [lsort -integer $bits]
}

# Spreads ports evenly and in the given order over one stretch of an edge.
proc place_edge_pins {ports edge from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set count [llength $ports]
  if {$count == 0} {
    error "no ports for $edge $from-$to"
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      top    { set location [list $along $die_height]; set layer $pin_layer_vertical }
      bottom { set location [list $along 0]; set layer $pin_layer_vertical }
      left   { set location [list 0 $along]; set layer $pin_layer_horizontal }
      right  { set location [list $die_width $along]; set layer $pin_layer_horizontal }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

suppress_message PPL 70
set middle_x [expr {$die_width / 2}]

# north: host ingress west, egress east, ck_host between them
set host_in [ports_matching {host_in_data[*] host_in_valid host_in_credit host_ready}]
place_edge_pins $host_in top $core_x0 [expr {$middle_x - 0.5}]
place_edge_pins {ck_host} top [expr {$middle_x - 0.5}] [expr {$middle_x + 0.5}]
place_edge_pins [ports_matching {host_out_data[*] host_out_valid}] top [expr {$middle_x + 0.5}] $core_x1

# South: write data from the west corner to the end of the vector memories,
# commands and ck_core in the middle, read data under the collector. The
# commands get 26 um, so that the write and read groups, 520 pins each, keep
# at least three M5 tracks between pins.
set write_data {}
foreach bit [bus_bits dfi0_wrdata] {
  lappend write_data "dfi0_wrdata\[$bit\]" "dfi1_wrdata\[$bit\]"
}
set write_data [concat [ports_matching {dfi0_wrdata_en[*]}] $write_data [ports_matching {dfi1_wrdata_en[*]}]]
place_edge_pins $write_data bottom $core_x0 $vector_x1

set command_width 26.0
set command_x1 [expr {$vector_x1 + $command_width}]
set commands0 [ports_matching {dfi0_address[*] dfi0_cs_n[*] dfi0_rddata_en[*] dfi0_init_* dfi0_phyupd_* dfi0_reset_n}]
set commands1 [ports_matching {dfi1_address[*] dfi1_cs_n[*] dfi1_rddata_en[*] dfi1_init_* dfi1_phyupd_* dfi1_reset_n}]
set command_middle [expr {($vector_x1 + $command_x1) / 2}]
place_edge_pins $commands0 bottom $vector_x1 [expr {$command_middle - 0.5}]
place_edge_pins {ck_core} bottom [expr {$command_middle - 0.5}] [expr {$command_middle + 0.5}]
place_edge_pins $commands1 bottom [expr {$command_middle + 0.5}] $command_x1

set read_data [concat [ports_matching {dfi0_rddata_valid[*] dfi0_rddata[*]}] [ports_matching {dfi1_rddata[*] dfi1_rddata_valid[*]}]]
place_edge_pins $read_data bottom $command_x1 $core_x1

# West: the scan pairs spread over the whole edge, so that every chain, cut
# by height, starts and ends near its pins; ring, resets and clocks between
# the two halves.
set west [concat \
  [ports_matching {rst_core_n rst_host_n rst_ring_n ck_ring ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}] \
  [ports_matching {ck_scan scan_en scan_mode}]]
set scan {}
foreach bit [bus_bits scan_in] {
  lappend scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set half [expr {[llength $scan] / 2}]
place_edge_pins [concat [lrange $scan 0 [expr {$half - 1}]] $west [lrange $scan $half end]] left $core_y0 $core_y1

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

report_design_area
write_db $results/1_floorplan.odb
