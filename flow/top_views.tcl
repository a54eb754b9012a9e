# Top-level timing view, parasitics and abstract of one corner

source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] extract.tcl]
set corner $::env(TIMING_CORNERS)
set views $build/views
file mkdir $views
read_liberty -corner $corner [file join [file dirname $::env(BAND_LIB_SLOW)] aff_band_$corner.lib]
read_db $build/6_1_eco.odb

# Extract this corner alone
write_corner_parasitics $corner $views/aff_top
read_spef $views/aff_top_$corner.spef

# Report the worst slack of the functional mode at this corner
set ::clock_tree_built 1
read_constraints func
set report [open $build/reports/views_$corner.txt w]
puts $report [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $report [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
close $report
puts "Views $corner: [string map {\n {, }} [string trim [exec cat $build/reports/views_$corner.txt]]]"

# Write the timing view, its arcs counted from the clock ports
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name aff_top_$corner -cell_name aff_top $views/aff_top_$corner.lib

# Write the abstract and the netlist once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/aff_top.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/aff_top.v
}
