# Bank floorplan, drawn as u_bank0 sees it: ports south, toward the spine
source flow/kit.tcl
read_verilog $out/1_synth.v
link_design $level

# Outline
# The core is sized so that the routed bank holds 56%: 5,706 um2 of macros,
# 70 um2 of taps, and 1,961 um2 of placed cells (scan flops in) that grow by
# about 16% with the tree, the hold buffers at the macro pins and repair, to
# about 2,280 um2. (5,706 + 70 + 2,280) / 0.56 = 14,390 um2, a 120 um square.
# The die adds 1.08 um (4 rows) on each side, trimmed on the east so that the
# die width is an odd multiple of half the M5 pitch (0.024 um): the pins then
# stay on the top's M5 tracks in a mirrored copy too.
set site_width 0.054
set row_height 0.27
set core_width [expr {2223 * $site_width}]
set core_height [expr {444 * $row_height}]
set margin 1.08
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {0.024 + 0.048 * floor(($core_x1 + $margin - 0.024) / 0.048)}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Macros by master, ordered by their hierarchical names
set block [ord::get_db_block]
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
set tag_macros [macros_of $block fakeram_256x128 4]
set plru_macro [macros_of $block fakeram7_64x28 1]

# Macro origins sit on the site grid in x and on the M4 track pitch
# (0.048 um) in y, so that every macro pin lies on a track.
proc on_site {value} {
  return [expr {floor($value / 0.054 + 1e-6) * 0.054}]
}
proc on_track {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

# Tag macros along the north edge, two facing pairs
# Macro 0 is mirrored so its pins face east, macro 1 faces west, and the
# column between them holds the read register, compare and merge of ways 0
# to 3. Macros 1 and 2 stand back to back, and 2 and 3 repeat the pair for
# ways 4 to 7. Macros 0 and 3 are flush with the core's side edges.
set tag_master [[$block findInst [lindex $tag_macros 0]] getMaster]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
set column_width [expr {($core_width - 4 * $tag_width) / 2}]
set tag_y [on_track [expr {$core_y1 - $tag_height}]]
set pair_x [on_site [expr {$core_x0 + $tag_width + $column_width}]]
set tag_x [list \
  $core_x0 \
  $pair_x \
  [expr {$pair_x + $tag_width}] \
  [on_site [expr {$core_x1 - $tag_width}]]]
set tag_orient {MY R0 MY R0}
foreach name $tag_macros x $tag_x orient $tag_orient {
  place_macro -macro_name $name -location [list $x $tag_y] -orientation $orient
}

# PLRU macro under the back-to-back pair, pins west toward the control band
set plru_master [[$block findInst $plru_macro] getMaster]
set plru_width [ord::dbu_to_microns [$plru_master getWidth]]
set plru_height [ord::dbu_to_microns [$plru_master getHeight]]
set plru_x [expr {$core_x0 + $core_width / 2 - $plru_width / 2}]
set plru_y [expr {$tag_y - $plru_height}]
place_macro -macro_name $plru_macro -location [list [on_site $plru_x] [on_track $plru_y]] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Taps, with rows cut back 2 um around the macros as their keep-out
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# Pins
source flow/pins_bank.tcl

# Scan flops
source flow/scan_swap.tcl

write_db $out/2_floorplan.odb
