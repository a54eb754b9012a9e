# Top-level floorplan

source [file join [file dirname [info script]] load.tcl]

# Snap a length down or up to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Find instances by master name, sorted by instance name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc place_fixed {inst x y {orient R0}} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Read the kit, the SRAMs, the partition's abstract and the netlist
load_views
read_lef $::env(BAND_LEF)
read_verilog $build/1_synth.v
link_design aff_top
set block [ord::get_db_block]

# Size the outline from the partition's abstract.
# Partitions sit on the vertical-layer track pitch so that their pins stay on the top's tracks.
set track_x 0.48
set track_y 0.42
set row_height 3.78
set bands [instances_of aff_band]
if {[llength $bands] != 4} {
  error "expected four aff_band instances, found [llength $bands]"
}
set band_master [[lindex $bands 0] getMaster]
set band_width [ord::dbu_to_microns [$band_master getWidth]]
set band_height [ord::dbu_to_microns [$band_master getHeight]]
set band_pitch [snap_down [expr {$band_width + 40.0}] $track_x]
set channel [expr {$band_pitch - $band_width}]
set side_margin [snap_up 20.0 $track_x]
set south_margin [snap_up 30.0 $track_y]
set band_top [expr {$south_margin + $band_height}]
# The strip holds the estimator SRAMs (136.97 um tall, a 10 um halo on each
# side) against its north edge, under the north supply buses, and the rows
# below them for the estimator, the merge and the partitions' observation
# FIFOs, which the partitions' north pin nets and the clock trunks cross. At
# 260 um global routing did not converge, its overflow packed under the east end
# of the second SRAM. At 280 um, with shared tie cells and no sg13g2_buf_16 in
# the trees, it routed without overflow with the strip's rows 39% full (run 050).
# The strip is 268.8 um, so that the 504-row partition still leaves the block
# at 4,007.52 x 2,219.28 um, under 8,900,000 um2.
set strip_height 268.8
set die_width [expr {2 * $side_margin + 3 * $band_pitch + $band_width}]
set die_height [snap_up [expr {$band_top + $strip_height}] $track_y]

# Span the core over the partitions, which must fit in it, and keep rows only in the strip and
# in one row across the middle of the south margin, for the event ports' buffers. That row's
# rails lie under the two south supply buses, one under each.
set bus_reserve 45.0
set south_row [snap_down [expr {($south_margin - $row_height) / 2}] $row_height]
set core_bottom [snap_up [expr {$band_top + 2.0}] $row_height]
set core_top [snap_down [expr {$die_height - $bus_reserve}] $row_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $south_row [expr {$die_width - $side_margin}] $core_top]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y > [ord::microns_to_dbu $south_row] && $y < [ord::microns_to_dbu $core_bottom]} {
    odb::dbRow_destroy $row
  }
}

# Make tracks on the cells' grid below TopMetal1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions side by side along the south
set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um" $die_width $die_height]
puts $report [format "partition %.2f x %.2f um, pitch %.2f um, channel %.2f um" $band_width $band_height $band_pitch $channel]
puts $report [format "margins: side %.2f um, south %.2f um, strip %.2f um" $side_margin $south_margin [expr {$die_height - $band_top}]]
puts $report [format "strip rows %.2f to %.2f, south row %.2f to %.2f" $core_bottom $core_top $south_row [expr {$south_row + $row_height}]]
foreach inst $bands {
  set b [lsearch $bands $inst]
  set x [expr {$side_margin + $b * $band_pitch}]
  place_fixed $inst $x $south_margin
  puts $report [format "%s at %.2f %.2f R0" [$inst getName] $x $south_margin]
}

# Place the estimator SRAMs side by side at the centre of the strip's north half, pins south.
# The gap between them carries the output bus to the north-edge pins.
set srams [instances_of RM_IHPSG13_*]
set sram_gap 60.0
set sram_halo 10.0
set centre [expr {$die_width / 2.0}]
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_y [expr {$core_bottom + floor(($die_height - $sram_halo - $sram_height - $core_bottom) / $row_height) * $row_height}]
set sram_x [list \
  [snap_down [expr {$centre - $sram_gap / 2 - $sram_width}] $track_x] \
  [snap_up [expr {$centre + $sram_gap / 2}] $track_x]]
# In R0 an SRAM's data pins run from bit 0 at its west edge to bit 15 at 284 um and
# from bit 16 at 418 um to bit 31 at 700 um. State A holds the confidence in bits 3:0,
# the period and the lock flag in bits 18:4, state B the edge and the vote in bits 31:0.
# With both in R0 the confidence registers sat at SRAM A's west edge, 2,000 um from the
# update's logic east of SRAM B, and the update's decision crossed the strip there and
# back (2.2 ns of wire buffers, run 051). SRAM A is mirrored, so that its bits 18:0 face
# the gap and SRAM B: every data pin that the update reads or writes then lies within
# 1,232 um, from state A's lock bit at 1,503 um to state B's bit 31 at 2,735 um.
set sram_orient [list MY R0]
foreach inst $srams x $sram_x orient $sram_orient {
  place_fixed $inst $x $sram_y $orient
  set box [$inst getBBox]
  if {abs([ord::dbu_to_microns [$box xMin]] - $x) > 0.001 || abs([ord::dbu_to_microns [$box yMin]] - $sram_y) > 0.001} {
    error "[$inst getName] placed at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]], not $x $sram_y"
  }
  puts $report [format "%s at %.2f %.2f %s" [$inst getName] $x $sram_y $orient]
}
if {[[lindex $srams 0] getName] ne "u_estimator.u_state_a.u_sram"} {
  error "expected SRAM A first, found [[lindex $srams 0] getName]"
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep the gap between the SRAMs free of cells for the output bus
set gap_west [[[lindex $srams 0] getBBox] xMax]
set gap_east [[[lindex $srams 1] getBBox] xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east} {
    odb::dbRow_destroy $row
  }
}

# Place each event pin straight below the partition pin that it feeds
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ev_* $name]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "aff_band"} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set width [ord::dbu_to_microns [$box dx]]
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name $name -layer [[$geometry getTechLayer] getName] \
      -location [list $x 0.5] -pin_size [list $width 1.0] -force_to_die_boundary
    lappend south_pins $name
  }
}

# Place the output, core clock and core reset at the centre of the north edge
set north_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $south_pins $name] >= 0} continue
  if {[regexp {^(out_|core_clk|core_rst_n)} $name]} {
    lappend north_pins $name
  } else {
    lappend west_pins $name
  }
}
set north_span [expr {$sram_gap - 2 * $track_x}]
set_io_pin_constraint -pin_names $north_pins \
  -region top:[expr {$centre - $north_span / 2}]-[expr {$centre + $north_span / 2}]

# Place AHB, fabric clock and reset, and test ports on the west edge of the strip
set_io_pin_constraint -pin_names $west_pins -region left:$core_bottom-$die_height
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
puts $report "pins: [llength $south_pins] south, [llength $north_pins] north, [llength $west_pins] west"
close $report

# Swap the flops for scan flops now, since scan_replace crashes on IHP once the
# power grid is built
scan_replace

write_db $build/2_floorplan.odb
