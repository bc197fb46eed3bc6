source flow/common.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_verilog $flow_build/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The cells are counted for the scan netlist: every flop at the area of SDFHx1, which the scan swap brings.
set scan_flop [[ord::get_db] findMaster $scan_flop_area_master]
set scan_flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight]}]
set cell_area 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]]} {
    incr flop_count
    set cell_area [expr {$cell_area + $scan_flop_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_area_um2 [expr {double($cell_area) / $dbu / $dbu}]

set site [$scan_flop getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# The outline is frozen with the RTL at the size that 52% gave at commit e83dd19: 360 rows of 7,184 sites.
set core_height [expr {360 * $row_height}]
set core_width [expr {7184 * $site_width}]
utl::info FLW 20 [format "outline: %d flops, %.1f um2 of cells and macros with flops as %s" \
  $flop_count $cell_area_um2 $scan_flop_area_master]
utl::info FLW 24 [format "core %.3f x %.3f um at %.1f%%" $core_width $core_height \
  [expr {100.0 * $cell_area_um2 / $core_width / $core_height}]]

# The die leaves four rows and twenty sites around the core for the pins.
set margin [expr {4 * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROW
# Banks stand in mirrored pairs, MY then R0, so that each pair's pin edges face a shared channel. Pairs and the late
# queue stand back to back. The row's bottom edge lies on a 2.16 um grid, which puts the M4 pins of either
# orientation on track and the macros on the row grid.
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set queue_master [[ord::get_db] findMaster fakeregfile_64x64]
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *u_bank*u_ram*] {
  [sta::sta_to_db_inst $cell] getName
}]]
set queues [lmap cell [get_cells -filter "ref_name == fakeregfile_64x64" *u_late_queue*u_ram*] {
  [sta::sta_to_db_inst $cell] getName
}]
if {[llength $banks] != $bank_count || [llength $queues] != 1} {
  utl::error FLW 21 "expected $bank_count frame banks and 1 late queue, found [llength $banks] and [llength $queues]"
}
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set macro_y_grid 2.16

proc on_grid {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

set row_width [expr {$bank_count / 2 * (2 * $bank_width + $bank_channel_width) + $bank_width}]
set core_center_x [expr {$margin + $core_width / 2}]
set core_center_y [expr {$margin + $core_height / 2}]
set x [on_grid [expr {$core_center_x - $row_width / 2}] $margin $site_width]
# The row stands one grid step north of the core's centre line: the band south of it carries the crossbar's
# writes into the banks and needed more horizontal tracks than the band north of it (run M, make window-demand).
set bank_row_rise $macro_y_grid
set bank_y [on_grid [expr {$core_center_y - $bank_height / 2 + $bank_row_rise}] 0 $macro_y_grid]
set queue_y [on_grid [expr {$core_center_y - $queue_height / 2 + $bank_row_rise}] 0 $macro_y_grid]
foreach {west east} $banks {
  place_macro -macro_name $west -location [list $x $bank_y] -orientation MY
  set x [expr {ceil(($x + $bank_width + $bank_channel_width - $margin) / $site_width) * $site_width + $margin}]
  place_macro -macro_name $east -location [list $x $bank_y] -orientation R0
  set x [expr {ceil(($x + $bank_width - $margin) / $site_width) * $site_width + $margin}]
}
place_macro -macro_name [lindex $queues 0] -location [list $x $queue_y] -orientation MY

# KEEP-OUTS AND TAPS
# Rows stop 1.08 um short of every macro, which leaves about 9.8 um of rows in each bank channel.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Signal pins sit on M5 tracks along the south and north edges and on M4 tracks along the east and west edges. M5
# tracks under the power grid's M5 straps are skipped, so that each pin's wire can leave it straight into the core.
set strap_pitch 5.4
set strap_offset 0.3
set strap_span 0.312
set pin_length 0.192
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# The free tracks of a layer between start and end, along x for M5 and along y for M4.
proc free_tracks {layer start end} {
  global margin strap_pitch strap_offset strap_span
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [expr {$layer eq "M5" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set tracks {}
  set first [expr {int(ceil(($start * $dbu - $origin) / $step))}]
  for {set index $first} {$origin + $index * $step <= $end * $dbu} {incr index} {
    set position [expr {double($origin + $index * $step) / $dbu}]
    set phase [expr {fmod($position - $margin - $strap_offset + $strap_pitch, $strap_pitch)}]
    if {$layer eq "M5" && ($phase < $strap_span + 0.1 || $phase > $strap_pitch - 0.1)} continue
    lappend tracks $position
  }
  return $tracks
}

# Spreads the named pins evenly over the free tracks from start to end along one edge, in the order given.
proc place_pin_row {names side start end} {
  global die_width die_height pin_length
  set layer [expr {$side in {south north} ? "M5" : "M4"}]
  set tracks [free_tracks $layer $start $end]
  set count [llength $names]
  if {[llength $tracks] < $count} {
    utl::error FLW 23 "$count pins for [llength $tracks] free tracks on the $side edge"
  }
  set index 0
  foreach name $names {
    set position [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    set inset [expr {$pin_length / 2}]
    switch $side {
      south { set location [list $position $inset] }
      north { set location [list $position [expr {$die_height - $inset}]] }
      east  { set location [list [expr {$die_width - $inset}] $position] }
      west  { set location [list $inset $position] }
    }
    set size [expr {$layer eq "M5" ? [list 0.024 $pin_length] : [list $pin_length 0.024]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Ingress: one column of the south edge for each lane, stream 0 at the west.
set lane_width [expr {$core_width / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names [list in_valid\[$lane\]]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names in_data\[$bit\]
  }
  lappend names in_ready\[$lane\]
  if {$lane == 0} {
    set names [linsert $names 0 in_phase]
  }
  set start [expr {$margin + $lane * $lane_width}]
  place_pin_row $names south $start [expr {$start + $lane_width}]
}

# Egress: data bits west to east across the north edge, control in the middle.
set names {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend names out_data\[$bit\]
}
lappend names out_valid out_frame_end out_late out_credit out_phase
for {set bit 0} {$bit < 4} {incr bit} {
  lappend names out_keep\[$bit\] out_carried\[$bit\]
}
for {set bit 128} {$bit < 256} {incr bit} {
  lappend names out_data\[$bit\]
}
place_pin_row $names north $margin [expr {$margin + $core_width}]

# Ring and test on the east edge: the first half of the chains below the ring, the rest above it, and the chain
# of the ring's own registers beside the ring ports.
set chain_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain != $ring_chain} {
    lappend chain_pins scan_in\[$chain\] scan_out\[$chain\]
  }
}
set lower [lrange $chain_pins 0 [expr {$scan_chain_count - 1}]]
set upper [lrange $chain_pins $scan_chain_count end]
set middle [list scan_mode scan_enable scan_in\[$ring_chain\] scan_out\[$ring_chain\] clk_ring ring_rst_n ring_in_valid]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend middle ring_in_data\[$bit\]
}
lappend middle ring_out_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend middle ring_out_data\[$bit\]
}
set third [expr {$core_height / 3}]
place_pin_row $lower east $margin [expr {$margin + $third}]
place_pin_row $middle east [expr {$margin + $third}] [expr {$margin + 2 * $third}]
place_pin_row $upper east [expr {$margin + 2 * $third}] [expr {$margin + $core_height}]

# Clock and reset at mid-height on the west edge.
place_pin_row {rst_n clk_core} west [expr {$core_center_y - 1.0}] [expr {$core_center_y + 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 22 "ports without a pin: $unplaced"
}

# POWER GRID
# M1 and M2 rails, M5 and M7 straps, narrow M6 straps that join them, and M8 and M9 straps that carry the block's
# supply pins. M6 is a horizontal signal layer that the bank row's crossings need, so it carries no wide strap
# and no via stack, and the vertical current runs on M7, which signals hardly use. The register files draw more
# than half of the block's power within the bank row, so M7 is wide and M8, which carries no signal, is dense.
# Cuts above M6 keep the pitches that the deck's V6 and V7 spacing rules need.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The register files' supply pins are M4 stripes across their width. M5 straps at 1.2 um cross them and meet the
# core's M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.9
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# CHECKS
check_macros
check_supplies
check_constraints func

write_db $flow_build/floorplan.odb
