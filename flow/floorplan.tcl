# Band partition floorplan

source [file join [file dirname [info script]] load.tcl]
load_views
read_verilog $build/1_synth.v
link_design $design
read_constraints func

# Remove the buffers that ABC put in. The placer and repair_design buffer again
# from the cells' positions.
remove_buffers

# Outline, on the site grid. The north-south nets all pass the spine, since the
# banks block Metal2 to Metal4: on the 203 um spine of the previous outline,
# 1,034 nets crossed one line at three-fifths height against 846 vertical tracks,
# and detailed routing did not converge. The spine is now 300 um wide, and the
# north band is cut to the table's rows and ten more.
set die_width 1105.44
set die_height 1837.08
set core_margin 6.72
set core_bottom 7.56
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_bottom [expr {$die_width - $core_margin}] [expr {$die_height - $core_bottom}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the four map banks, in bank order
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected 4 map banks, found [llength $banks]"
}

# Stack the banks against the west edge as two facing pairs.
# Bank 0 (MX) and bank 1 (R0) face channel A, bank 2 (MX) and bank 3 (R0) face
# channel B, and banks 1 and 2 stand back to back.
set bank_height [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getHeight]]
set south_band 30.24
set channel 98.28
set back_gap 7.56
set x $core_margin
set y [expr {$core_bottom + $south_band}]
set rows [list \
  [list MX $y] \
  [list R0 [expr {$y + $bank_height + $channel}]] \
  [list MX [expr {$y + 2 * $bank_height + $channel + $back_gap}]] \
  [list R0 [expr {$y + 3 * $bank_height + 2 * $channel + $back_gap}]]]
foreach name $banks row $rows {
  lassign $row orientation y
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "Bank %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}

# Cut the rows under the banks and their halos
set halo 7.56
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place a group of pins along the north or south edge, alternating Metal2 and
# Metal4, from x_start eastwards
proc place_edge_pins {names edge x_start pitch} {
  global die_height
  set y [expr {$edge eq "north" ? $die_height : 0}]
  set x $x_start
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.28 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
  return $x
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Place the event pins on the south edge at the centre of the spine
set pin_pitch 1.92
set bank_east [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getBBox] xMax]]
set spine_centre [expr {($die_width + $bank_east + $halo) / 2}]
set spine_centre [expr {round($spine_centre / 0.48) * 0.48}]
set south_pins [port_names {ev_valid ev_data[*] ev_ready}]
place_edge_pins $south_pins south [expr {$spine_centre - [llength $south_pins] / 2 * $pin_pitch}] $pin_pitch

# Place the clock at the spine on the north edge. The output FIFO's pins lie east
# of it and the other north pins west of it, grouped by interface.
set east_pins [port_names {band_index[*] fe_ready fe_valid fe_data[*]}]
set west_pins [port_names {scan_in[*] scan_out[*] scan_en scan_mode mbist_* cfg_* stat_* pred_valid pred_data[*] obs_valid obs_data[*] core_rst_n}]
set clock_x $spine_centre
place_edge_pins core_clk north $clock_x $pin_pitch
set east_end [place_edge_pins $east_pins north [expr {$clock_x + $pin_pitch}] $pin_pitch]
set west_start [expr {$clock_x - [llength $west_pins] * $pin_pitch}]
place_edge_pins $west_pins north $west_start $pin_pitch
set east_end [expr {$east_end - $pin_pitch}]
if {$west_start < $core_margin || $east_end > $die_width - $core_margin} {
  error "north pins do not fit between x = $west_start and $east_end"
}
puts [format "North pins from x = %.2f to %.2f, core_clk at %.2f" $west_start $east_end $clock_x]

# Swap the flops for scan flops now, since scan_replace crashes on IHP once the
# power grid is built
scan_replace

# Report the floorplan
report_design_area
write_db $build/2_floorplan.odb
