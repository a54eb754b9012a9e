# Band partition timing ECO on the routed partition

source [file join [file dirname [info script]] load.tcl]
read_db $build/6_final.odb
set ::clock_tree_built 1
read_flow_constraints
set_wire_estimates
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports

# Time on the routed partition's extracted parasitics
foreach corner $timing_corners {
  read_spef -corner $corner $build/eco/6_final_$corner.spef
}
write_timing_summary $reports/eco_before.txt

# Stop here when timing is met at both corners
set misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0}]
if {!$misses} {
  puts "ECO: setup and hold are met at both corners, nothing to change"
  file copy -force $build/6_final.odb $build/6_1_eco.odb
  file copy -force $build/6_final.def $build/6_1_eco.def
  file copy -force $reports/eco_before.txt $reports/eco_after.txt
  exit
}

# Note every cell's master and place, so that the nets of new, resized and
# moved cells can be found after the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extracted parasitics. Cells that were there keep their places.
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net that touches a changed cell, and route them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Route again the signal nets that the router's last report marks
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  close $file
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/eco_antennas.txt

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/6_1_eco.odb
write_def $build/6_1_eco.def

# Report on estimated wires; sign-off extracts the routed partition afresh
estimate_parasitics -global_routing
write_timing_summary $reports/eco_after.txt
