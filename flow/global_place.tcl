# Band partition global placement and scan chains

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] pin_registers.tcl]
source [file join [file dirname [info script]] table_registers.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
read_db $build/3_pdn.odb
read_flow_constraints
set_wire_estimates
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Register read data, write data and BIST commands in the six rows in front of
# each bank's pins, on its side of the channel
set pinned [place_pin_registers RM_IHPSG13_1P_1024x64_c2_bm_bist 7.56 6]
puts "Pin registers: $pinned fixed in front of the banks"

# Find the bank column and the spine east of it
set block [ord::get_db_block]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend bank_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set bank_boxes [lsort -real -index 1 $bank_boxes]
set core [$block getCoreArea]
set spine_west [expr {[lindex $bank_boxes 0 2] + 7.56}]
set spine_east [ord::dbu_to_microns [$core xMax]]

# Place the table as an array above the north bank
place_table_registers [expr {[lindex $bank_boxes end 3] + 7.56}] 18.24

# Anchor the pipeline to the plan: the input register at the south edge under
# the event pins, and the write in flight at mid-height between the channels,
# where the four banks' forwarding meets. Left to the placer, both spread over
# the spine's whole height, and their nets took more vertical tracks than the
# spine holds.
place_register_block {s0_event*} [expr {$spine_west + 40}] [expr {$spine_east - 20}] [ord::dbu_to_microns [$core yMin]]
place_register_block {forward_word*} $spine_west $spine_east [expr {[lindex $bank_boxes 1 3] - 12}]

# Keep the channels for the pin registers while the placer runs. Gates placed
# there took the channels' horizontal tracks, which the banks' own read and
# write data already fill.
set channels {}
foreach lower [lrange $bank_boxes 0 end-1] upper [lrange $bank_boxes 1 end] {
  set bottom [expr {[lindex $lower 3] + 7.56}]
  set top [expr {[lindex $upper 1] - 7.56}]
  if {$top - $bottom > 10} {
    lappend channels [odb::dbBlockage_create $block [$core xMin] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $spine_west] [ord::microns_to_dbu $top]]
  }
}

# Place the cells, timing-driven: it gained 0.8 ns of slack over the plain
# placer here, with the chains stitched only afterwards
global_placement -timing_driven -density 0.56 -pad_left 1 -pad_right 1

foreach channel $channels {
  odb::dbBlockage_destroy $channel
}

# Stitch four chains on core_clk between scan_in[3:0] and scan_out[3:0]
set stitched [stitch_scan_chains {core_clk {0 1 2 3}} 20.0 $build/reports/scan_chains.txt]
puts "Scan: $stitched flops stitched"

# Buffer every port at its pin, scan ports included, now that the chains reach
# them. Sign-off asks for a buffer at each port that switches, and the
# buffers shield the partition's paths from the wires of the top.
buffer_block_ports

# Every endpoint must now be constrained, scan ports included
check_constraints
estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $build/4_1_gplace.odb
