# Top-level global placement and scan chains

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
read_db $build/3_pdn.odb

# Time the partitions by their Liberty views where they exist
set band_views 0
foreach corner {slow fast} {
  set view $::env(BAND_LIB_[string toupper $corner])
  if {[file exists $view]} {
    read_liberty -corner $corner $view
    incr band_views
  } else {
    puts "Partition: no $corner Liberty view ($view), so its pins are a black box with no timing arcs"
  }
}
read_flow_constraints
set_wire_estimates
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Place the cells, timing-driven as in the partition's flow, with the estimator's
# confidence and lock registers in a region east of SRAM B. Timing-driven placement
# weights the nets of the worst paths and keeps its own repair_design's buffers, which
# leave out sg13g2_buf_1 as every later repair does. On the estimator's update paths,
# whose stored period fans out to up to 36 gates over 950 um, it took the slack after
# detailed placement from -0.198 to +0.220 ns, and with the region to +0.887 ns (run
# 052's trials, the latter with sg13g2_buf_1 in the placer's buffers).
keep_buf_1_out_of_repair
source [file join [file dirname [info script]] top_regions.tcl]
set sram_b [[ord::get_db_block] findInst u_estimator.u_state_b.u_sram]
set region_west [expr {[ord::dbu_to_microns [[$sram_b getBBox] xMax]] + 10.0}]
set strip_bottom Inf
set strip_top 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < 100.0} continue
  set strip_bottom [expr {min($strip_bottom, [ord::dbu_to_microns [$box yMin]])}]
  set strip_top [expr {max($strip_top, [ord::dbu_to_microns [$box yMax]])}]
}
add_estimator_region [ord::get_db_block] [list [list $region_west $strip_bottom [expr {$region_west + 140.0}] $strip_top]]
global_placement -density 0.6 -pad_left 1 -pad_right 1 -timing_driven
remove_estimator_region [ord::get_db_block]

# Stitch three chains on core_clk and one on hclk, between scan_in[19:16] and scan_out[19:16]
set stitched [stitch_scan_chains {core_clk {16 17 18} hclk {19}} 20.0 $build/reports/scan_chains.txt]
puts "Scan: $stitched flops stitched"

# Every endpoint must now be constrained, scan ports included. Without the partitions'
# views, the ports that they alone drive (ev_ready) have no path, so the check only reports.
if {$band_views == 2} {
  check_constraints
} else {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -loops -generated_clocks > $build/reports/check_setup.txt
  puts "Constraints: not held without the partitions' views; see reports/check_setup.txt"
}
estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $build/4_1_gplace.odb
