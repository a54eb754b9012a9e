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

# Register read data, write data and BIST commands beside each bank's pins,
# within 30 um of its halo
set pinned [place_pin_registers RM_IHPSG13_1P_1024x64_c2_bm_bist 7.56 30.0]
puts "Pin registers: $pinned fixed beside the banks"

# Find the centre column between the west and east banks, and the pairs
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set column_west [ord::dbu_to_microns [$core xMin]]
set column_east [ord::dbu_to_microns [$core xMax]]
set tops {}
set bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $core_centre} {
    set column_west [expr {max($column_west, [ord::dbu_to_microns [$box xMax]] + 7.56)}]
  } else {
    set column_east [expr {min($column_east, [ord::dbu_to_microns [$box xMin]] - 7.56)}]
  }
  lappend tops [ord::dbu_to_microns [$box yMax]]
  lappend bottoms [ord::dbu_to_microns [$box yMin]]
}
set tops [lsort -real -unique $tops]
set bottoms [lsort -real -unique $bottoms]
if {[llength $tops] != 2 || [llength $bottoms] != 2} {
  error "expected a south and a north pair of banks, found tops at $tops"
}
set south_top [lindex $tops 0]
set north_bottom [lindex $bottoms 1]
set north_top [lindex $tops 1]
puts [format "Column from x = %.2f to %.2f, centre band from y = %.2f to %.2f" \
  $column_west $column_east $south_top $north_bottom]

# Place the table as an array above the north pair
place_table_registers [expr {$north_top + 7.56}] 18.24

# Anchor the pipeline to the plan: the input register at the south edge under
# the event pins, and the write in flight in the centre band, where the four
# banks' read data meet. Left to the placer, both spread over the column's
# height, and their nets took more vertical tracks than a column holds.
place_register_block {s0_event*} [expr {$column_west + 40}] [expr {$column_east - 40}] [ord::dbu_to_microns [$core yMin]]
place_register_block {forward_word*} $column_west $column_east [expr {$south_top + 7.56}]

# Place the cells, timing-driven: it gained 0.8 ns of slack over the plain
# placer here, with the chains stitched only afterwards. Its own buffering
# keeps out sg13g2_buf_1 as every later repair does: with it, the placer's
# fan-out buffers ran up to seven sg13g2_buf_1 in series on the worst paths
# (run 040), each driving eight loads and the next buffer.
keep_buf_1_out_of_repair
global_placement -timing_driven -density 0.56 -pad_left 1 -pad_right 1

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
