# Top-level electrical repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] tie_cells.tcl]
read_db $build/4_1_gplace.odb

# Time the partitions by their Liberty views where they exist
set band_views 0
foreach corner {slow fast} {
  set view $::env(BAND_LIB_[string toupper $corner])
  if {[file exists $view]} {
    read_liberty -corner $corner $view
    incr band_views
  }
}
read_flow_constraints
keep_buf_1_out_of_repair
set_wire_estimates
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]

# Free the static test inputs for the repairs. buffer_ports and repair_design pass over a net
# under case analysis, and scan_mode and mbist_en run across the whole strip.
unset_case_analysis [get_ports {scan_mode mbist_en}]

# Buffer every port, as sign-off wants a buffer at each port that switches
buffer_ports -inputs -outputs

# Buffer the inputs that feed partition pins alone, at their pins, which buffer_ports passes
# over. The event inputs' buffers land on the south row, under their partitions' pins.
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [llength [$net getITerms]] == 0} continue
  set blocks_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks_only 0
    }
  }
  if {!$blocks_only} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name port_buffer_$index -net_name port_buffer_net_$index
  incr index
}
puts "Ports: $index inputs that feed partitions alone buffered at their pins"

# Share tie cells among the tied inputs near them
share_tie_cells sg13g2_tielo L_LO 8 30.0
share_tie_cells sg13g2_tiehi L_HI 8 30.0

# Buffer the estimator SRAMs' pins. Each read data pin drives a buffer beside it, because
# the read registers sit up to 1 mm away and repair_design, which judges a net by its
# estimate, left routed read nets at 0.07 pF against the pins' 0.064 pF limit. Each input
# net that reaches several pins of one SRAM (BIST data, addresses and enables) gets buffers
# at those pins, because the routed broadcast nets reached 0.61 ns at sign-off's slow
# corner against the pins' 0.595 ns limit.
proc sram_pin {inst iterm} {
  return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}
set output_buffers 0
set input_buffers 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$sram getMaster] getName]]} continue
  set loads {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] < 2} continue
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [sram_pin $sram $iterm]] \
        -location [list $x [expr {$y - 3.0}]] -buffer_name sram_read_buffer_$output_buffers \
        -net_name sram_read_net_$output_buffers
      incr output_buffers
    } else {
      dict lappend loads $net [list $iterm $x $y]
    }
  }
  dict for {net pins} $loads {
    set driver [$net getFirstOutput]
    if {[llength $pins] < 2 || ($driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} continue

    # Drive at most eight neighbouring pins from each buffer, the kit's fanout limit
    set pins [lsort -real -index 1 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set group [lrange $pins $first [expr {$first + 7}]]
      set load_pins {}
      set x_sum 0.0
      set y_min Inf
      foreach pin $group {
        lassign $pin iterm x y
        lappend load_pins [sram_pin $sram $iterm]
        set x_sum [expr {$x_sum + $x}]
        set y_min [expr {min($y_min, $y)}]
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
        -location [list [expr {$x_sum / [llength $group]}] [expr {$y_min - 3.0}]] \
        -buffer_name sram_input_buffer_$input_buffers -net_name sram_input_net_$input_buffers
      incr input_buffers
    }
  }
}
puts "SRAMs: $output_buffers read data pins and $input_buffers groups of shared inputs buffered at the pins"

# Repair slew, capacitance, fanout and long wires. Configuration, scan and BIST nets run
# up to 4 mm along the strip to the partitions' pins, and without a length limit their
# far ends kept slews of several nanoseconds.
estimate_parasitics -placement
repair_design -max_wire_length 800

# Legalise, then repair again on the legal positions: the first pass left slews over the
# SRAMs' 0.6 ns limit on nets that it had split itself
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 800
detailed_placement
optimize_mirroring
check_placement -verbose
read_flow_constraints
estimate_parasitics -placement

# Report timing at the slow corner, and hold at the fast one with ideal clocks
set reports $build/reports
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $reports/place_endpoints.txt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# Measure the strip's utilisation: cell area over the rows' area
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "wns_ns %.3f" $wns]
puts $summary [format "tns_ns %.3f" $tns]
puts $summary [format "hold_ns %.3f" $hold]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "row_area_um2 %.0f" $row_area]
puts $summary [format "utilisation_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $summary [expr {$band_views ? "partitions timed by their Liberty views" : "partitions as black boxes: no Liberty view yet"}]
close $summary

write_db $build/4_place.odb
write_def $build/4_place.def

# Draw the placement with the SRAMs, the partitions and the supply straps
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef [file normalize $::env(BAND_LEF)]]
foreach macro $::env(MACROS) {
  lappend lefs $sram_views/lef/$macro.lef
}
exec klayout -zz -r [file join [file dirname [info script]] image.py] -rd def=$build/4_place.def \
  -rd lefs=$lefs -rd png=$reports/place.png -rd {layers=TopMetal2 TopMetal1} >@ stdout
