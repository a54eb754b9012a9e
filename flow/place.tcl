# Band partition electrical repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bank_crossings.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] tie_cells.tcl]
read_db $build/4_1_gplace.odb
read_flow_constraints
set_wire_estimates
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Share tie cells among the tied inputs near them. Every flop without a reset
# ties its RESET_B high, and a cell for each such flop took 27,800 um2.
share_tie_cells sg13g2_tielo L_LO 8 30.0
share_tie_cells sg13g2_tiehi L_HI 8 30.0

# Repair slew, capacitance, fanout and long wires. Later stages may use
# sg13g2_buf_1 again: kept out of them too, it added 10,000 um2.
keep_buf_1_out_of_repair
estimate_parasitics -placement
repair_design

# Lead the nets between bands through the column
buffer_bank_crossings place_crossing
global_connect

# Every port keeps its buffer
require_port_buffers

# Legalise. Buffers that repair put on wires across a bank may sit up to half
# a bank from the nearest row, beyond the default search.
detailed_placement -max_displacement {1000 250}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
set reports $build/reports
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $reports/place_endpoints.txt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# Measure utilisation: cell area over the core less the macros
lassign [cell_utilisation] cell_area utilisation

set summary [open $reports/place_summary.txt w]
puts $summary [format "wns_ns %.3f" $wns]
puts $summary [format "tns_ns %.3f" $tns]
puts $summary [format "hold_ns %.3f" $hold]
puts $summary [format "cells %d" [llength [$block getInsts]]]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilisation_pct %.1f" $utilisation]
close $summary

write_db $build/4_place.odb
write_def $build/4_place.def

# Draw the placement with the banks and the TopMetal1 straps
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro $::env(MACROS) {
  lappend lefs $sram_views/lef/$macro.lef
}
exec klayout -zz -r [file join [file dirname [info script]] image.py] -rd def=$build/4_place.def \
  -rd lefs=$lefs -rd png=$reports/place.png -rd layers=TopMetal1 >@ stdout
