# Band partition global routing and antenna repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bank_crossings.tcl]
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_wire_estimates
set block [ord::get_db_block]
set reports $build/reports

# Lead the nets between bands through the column
if {[buffer_bank_crossings route_crossing]} {
  global_connect
  detailed_placement -max_displacement {1000 250}
}

# Route signals and clocks on Metal2 to Metal5. Every north-south net must pass
# the centre column on Metal2 or Metal4, since the banks block both. With Metal2 left
# whole, the router put two vertical routes on Metal2 for each one on Metal4 and
# left the cells' pin access too few tracks: detailed routing then had 49,085
# markers after its first pass and 2,748 after 3.5 hours. A fifth of Metal2 and
# Metal3 is held back for pin access, so that vertical routes move up to Metal4.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set adjustments [expr {[info exists ::env(GROUTE_ADJUSTMENTS)] ? $::env(GROUTE_ADJUSTMENTS) : {0.2 0.2 0.05 0.05}}]
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt \
  -allow_congestion -verbose
set messages [utl::teeStringEnd]

# Take the overflow from the router's final congestion table. The report file
# also lists edges from the iterations before the last.
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
  error "no final congestion table in the router's output"
}

# Count the nets that cross the column at each bank's mid-height against the
# column's vertical tracks on Metal2 and Metal4, less the adjustments
set core [$block getCoreArea]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set column_west [$core xMin]
set column_east [$core xMax]
set heights {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $core_centre} {
    set column_west [expr {max($column_west, [$box xMax])}]
  } else {
    set column_east [expr {min($column_east, [$box xMin])}]
  }
  lappend heights [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box yMin] + [$box getDY] / 4}] \
    [expr {[$box yMax] - [$box getDY] / 4}]
}
set width [ord::dbu_to_microns [expr {$column_east - $column_west}]]
set tracks [expr {int($width / 0.48 * (1.0 - [lindex $adjustments 0])) + int($width / 0.48 * (1.0 - [lindex $adjustments 2]))}]
set crossings [open $reports/groute_crossings.txt w]
foreach y [lsort -integer -unique $heights] {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set low ""
    set high ""
    foreach iterm [$net getITerms] {
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      set low [expr {$low eq "" ? $pin_y : min($low, $pin_y)}]
      set high [expr {$high eq "" ? $pin_y : max($high, $pin_y)}]
    }
    foreach bterm [$net getBTerms] {
      set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
      set low [expr {$low eq "" ? $pin_y : min($low, $pin_y)}]
      set high [expr {$high eq "" ? $pin_y : max($high, $pin_y)}]
    }
    if {$low ne "" && $low < $y && $high > $y} {
      incr count
    }
  }
  set line [format "y %.2f um: %d nets cross, %d vertical tracks in the %.2f um column" \
    [ord::dbu_to_microns $y] $count $tracks $width]
  puts $crossings $line
  puts "Crossings: $line"
}
close $crossings

# Repair antenna violations with diodes on the global routes. These routes show
# few of them: at a margin of 20% and of 40% alike, 63 nets broke the rule on
# the detailed routes, and the detailed routing stage repairs those.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
check_antennas -report_file $reports/groute_antennas.txt
check_placement -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $reports/groute_endpoints.txt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/groute_paths.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
write_timing_summary $reports/groute_summary.txt
set summary [open $reports/groute_summary.txt a]
puts $summary "overflow $overflow"
close $summary

# Stop before detailed routing while any edge overflows
if {$overflow} {
  write_db $build/5_1_groute_overflow.odb
  error "global routing left an overflow of $overflow; see $reports/groute_congestion.rpt"
}
write_db $build/5_1_groute.odb
