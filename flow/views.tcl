# Band partition timing view, parasitics and abstract of one corner

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract.tcl]
set corner $::env(TIMING_CORNERS)
set views $build/views
file mkdir $views
read_db $build/6_1_eco.odb
set block [ord::get_db_block]

# Extract this corner alone
write_corner_parasitics $corner $views/aff_band
read_spef $views/aff_band_$corner.spef

# Read the functional constraints with the tree built and no input drivers.
# scan_en is left free, so that the view holds the shift paths too.
set ::clock_tree_built 1
set ::timing_views 1
read_constraints func
unset_case_analysis [get_ports scan_en]

# Report the tree and the worst slack at this corner
set report [open $build/reports/views_$corner.txt w]
lassign [register_arrivals core_clk $corner] mean earliest latest count
puts $report [format "clock_latency_ns %.3f" $mean]
puts $report [format "clock_spread_ns %.3f" [expr {$latest - $earliest}]]
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
lassign [lindex [lsort -real -index 0 $slews] end] slew slew_pin
puts $report [format "clock_pin_slew_ns %.3f at %s" $slew $slew_pin]

# Find how far the registers on port paths are clocked from the mean. The
# reset and the scan controls reach every register and are left out.
set port_registers {}
set data_inputs [lmap port [all_inputs] {
  expr {[get_name $port] in {core_clk core_rst_n scan_en scan_mode} ? [continue] : $port}
}]
foreach path [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000] {
  dict set port_registers [get_full_name [[get_property $path startpoint] instance]] 1
}
set offset 0.0
set offset_pin ""
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
  set apart [expr {abs([sta::time_sta_ui [dict get $corners $corner]] - $mean)}]
  if {$apart > $offset} {
    set offset $apart
    set offset_pin [get_full_name $pin]
  }
}
puts $report [format "port_register_offset_ns %.3f at %s, of %d port registers" $offset $offset_pin [dict size $port_registers]]
puts $report [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $report [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
close $report
puts "Views $corner: [string map {\n {, }} [string trim [exec cat $build/reports/views_$corner.txt]]]"

# Write the timing view. Its arcs count from the core_clk pin, so the tree's
# latency is in them and the source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name aff_band_$corner -cell_name aff_band $views/aff_band_$corner.lib

# Write the abstract and the netlist once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/aff_band.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/aff_band.v
}
