# Band partition detailed routing and fill

source [file join [file dirname [info script]] load.tcl]
read_db $build/5_1_groute.odb
set ::clock_tree_built 1
read_flow_constraints
set_wire_estimates
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Route on the global routes
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair the antenna violations that the detailed routes left, and route again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}
set antennas [check_antennas -report_file $reports/route_antennas.txt]

# Fill the rows. Decap cells break the kit's M1.b rule, so fill cells alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Write the routed partition before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# Count the router's remaining violations
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}

# Report timing on estimated wires; the views stage extracts parasitics
estimate_parasitics -global_routing
write_timing_summary $reports/route_summary.txt
set summary [open $reports/route_summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_nets $antennas"
puts $summary "antenna_rounds $rounds"
close $summary

# Draw the routed partition
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro $::env(MACROS) {
  lappend lefs $sram_views/lef/$macro.lef
}
exec klayout -zz -r [file join [file dirname [info script]] image.py] -rd def=$build/6_final.def \
  -rd lefs=$lefs -rd png=$reports/route.png -rd layers=Metal5 >@ stdout
