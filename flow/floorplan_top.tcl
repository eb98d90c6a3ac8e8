# Top floorplan: four banks around a horizontal spine
source flow/kit.tcl
read_verilog $out/1_synth.v
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
proc macros_of {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}
proc on_site {value} {
  return [expr {floor($value / 0.054 + 1e-6) * 0.054}]
}
proc on_track {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

# Outline
# Bank origins sit on the M5 pitch (0.048 um), so that the bank pins of every
# copy, mirrored or not, stay on the top's M5 tracks, and the core ends on
# whole sites and rows just beyond the east and north banks. The channel
# between the north pair and between the south pair is 8.088 um (at most 10),
# and the spine is 75.06 um, sized for the 640 wires that cross its centre.
set bank_master [$db findMaster rce_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set margin 1.08
set channel 8.088
set spine [expr {278 * 0.27}]
set west_x [on_track [expr {$margin + 0.047}]]
set east_x [expr {$west_x + $bank_width + $channel}]
set south_y $margin
set spine_y0 [expr {$south_y + $bank_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
set north_y $spine_y1
set core_x1 [expr {$margin + ceil(($east_x + $bank_width - $margin) / 0.054 - 1e-6) * 0.054}]
set core_y1 [expr {$margin + ceil(($north_y + $bank_height - $margin) / 0.27 - 1e-6) * 0.27}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $margin $margin $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Banks, ports toward the spine
# u_bank0 north-west R0, u_bank1 north-east MY, u_bank2 south-west MX,
# u_bank3 south-east R180
set banks [macros_of $block rce_bank 4]
set bank_places [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y MY] \
  [list $west_x $south_y MX] \
  [list $east_x $south_y R180]]
foreach name $banks place $bank_places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Stream macros in the spine centre, facing each other across the detector
# The west macro is mirrored so its pins face east. The 21.6 um between the
# two holds the row buffers and the stream update logic.
set stream_macros [macros_of $block fakeram7_64x256 2]
set stream_master [[$block findInst [lindex $stream_macros 0]] getMaster]
set stream_width [ord::dbu_to_microns [$stream_master getWidth]]
set stream_height [ord::dbu_to_microns [$stream_master getHeight]]
set centre_x [expr {($margin + $core_x1) / 2}]
set detector_width 21.6
set stream_y [on_track [expr {($spine_y0 + $spine_y1 - $stream_height) / 2}]]
place_macro -macro_name [lindex $stream_macros 0] -orientation MY \
  -location [list [on_site [expr {$centre_x - $detector_width / 2 - $stream_width}]] $stream_y]
place_macro -macro_name [lindex $stream_macros 1] -orientation R0 \
  -location [list [on_site [expr {$centre_x + $detector_width / 2}]] $stream_y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Taps, with rows cut back 2 um around the banks and macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# Channels kept for wires
# Global placement spreads the top's logic into the two channels between the
# banks: on route-5 about 2,500 cells, with stream and dispatch registers up
# to 120 um from the rest of their module, whose clock branches then spanned
# the channel (44 clock buffers over 100 um from a sink in a trial of the
# RTL freeze). Soft blockages keep global placement out of the south channel
# and of the north channel below its mouth; the legalizer ignores them, so
# repair and clock buffers may still stand there. The mouth's top 10 um stays
# open for the north pins' port buffers.
set keep_x0 [expr {$west_x + $bank_width}]
set keep_x1 $east_x
foreach {y0 y1} [list $margin $spine_y0 $spine_y1 [expr {$core_y1 - 10.0}]] {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $keep_x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $keep_x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

# Pins
source flow/pins_top.tcl

# Scan flops
source flow/scan_swap.tcl

write_db $out/2_floorplan.odb
