# Top-level detailed routing, fill and final database

source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_db $build/5_1_groute.odb
read_band_views
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set reports $build/reports

# Route only a design that global routing left without overflow
set file [open $reports/groute_summary.txt]
set overflow [lindex [regexp -inline -line {^overflow (\d+)} [read $file]] 1]
close $file
if {$overflow eq "" || $overflow > 0} {
  error "global routing left an overflow of '$overflow'; detailed routing would not converge"
}

# Fill the rows ahead of routing, so that the router sees the filler pins. The kit's
# decap cells break Metal1 spacing, so only plain fill cells are used.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route, with the thread count of the session
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
utl::teeStringBegin
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
set router_log [utl::teeStringEnd]

# Repair antennas left on the detailed routes, and route the repairs
utl::teeStringBegin
check_antennas -report_file $reports/route_antennas.txt
set antenna_log [utl::teeStringEnd]
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
if {$antenna_nets > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  utl::teeStringBegin
  detailed_route -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
  set router_log [utl::teeStringEnd]
  utl::teeStringBegin
  check_antennas -report_file $reports/route_antennas.txt
  set antenna_log [utl::teeStringEnd]
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
}

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Count the router's markers, and take wire length and vias from its last report
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set length [lindex [regexp -all -inline {Total wire length = (\d+) um} $router_log] end]
set vias [lindex [regexp -all -inline {Total number of vias = (\d+)} $router_log] end]

# Time the routed top on extracted parasitics, which the timer sees only once read back
write_corner_parasitics {slow fast} $build/6_final
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $reports/route_endpoints.txt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/route_paths.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
timing_summary $reports/route_summary.txt
set summary [open $reports/route_summary.txt a]
puts $summary "router_markers $markers"
puts $summary "antenna_nets $antenna_nets"
puts $summary "wire_length_um $length"
puts $summary "vias $vias"
close $summary

# Draw the routed top, and the middle of the strip closer up
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef [file normalize $::env(BAND_LEF)]]
foreach macro $::env(MACROS) {
  lappend lefs $sram_views/lef/$macro.lef
}
set image [file join [file dirname [info script]] top_image.py]
exec klayout -zz -r $image -rd def=$build/6_final.def -rd lefs=$lefs -rd png=$reports/route.png \
  -rd {layers=TopMetal2 Metal5 Metal3} >@ stdout
set die [$block getDieArea]
set centre [ord::dbu_to_microns [$die xCenter]]
set top [ord::dbu_to_microns [$die yMax]]
exec klayout -zz -r $image -rd def=$build/6_final.def -rd lefs=$lefs -rd png=$reports/route_strip.png \
  -rd {layers=Metal5 Metal4 Metal3 Metal2} -rd "box=[expr {$centre - 500}] [expr {$top - 340}] [expr {$centre + 500}] $top" \
  -rd width=1600 >@ stdout
