# Band partition clock tree and timing repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bank_crossings.tcl]
source [file join [file dirname [info script]] gated_clocks.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
read_db $build/4_place.odb
read_flow_constraints
set_wire_estimates
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set reports $build/reports

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Take the banks' clock pins off core_clk. The tree builder would put them on a
# macro tree of their own, clocked apart from the registers that face them.
set clock_net [[$block findBTerm core_clk] getNet]
set bank_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_pins $iterm
  }
}
foreach iterm $bank_pins {
  $iterm disconnect
}
puts "Clock: [llength $bank_pins] bank clock pins taken off core_clk"

# Move each clock gate to the centre of the registers that it clocks. The placer
# put several far from them, near the logic of their enables, and the gated
# branch then began with up to 1.8 mm of wire that the tree could not balance.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  $inst setLocation $x $y
  set distance [expr {[um [expr {abs($x - $old_x) + abs($y - $old_y)}]]}]
  if {$distance > 100} {
    puts [format "Clock: gate %s moved %.0f um to its %d registers" [$inst getName] $distance [llength $sinks]]
  }
  incr moved
}
detailed_placement -max_displacement {1000 250}
puts "Clock: $moved gates at the centres of their registers"

# Build the tree from the core_clk pin on the north edge. Leaf buffers drive 8
# sinks at most, the kit's fanout limit, within 60 um. Buffers every 200 um
# along the branches gave a third fewer tree cells than every 100 um. The tree
# takes no wide-spacing rule: with it, global routing spent its iterations
# taking the rule off one congested clock net after another. The roots are
# sg13g2_buf_8: as sg13g2_buf_16 they were 512 cells and a fifth of the
# partition's power, for 0.2 ns less latency. The tree builder balances no
# latency here: it put up to eight buffers in series ahead of the registers to
# wait for the gated branches, which are balanced below from the tree instead.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 200 -repair_clock_nets \
  -apply_ndr none -no_insertion_delay

# Move the root buffer to the clock pin, so that it drives the long wire to
# the core rather than the top's driver through the pin
set root [[[$block findBTerm core_clk] getNet] getITerms]
if {[llength $root] != 1} {
  error "the clock pin drives [llength $root] pins, expected the root buffer alone"
}
set pin_box [[$block findBTerm core_clk] getBBox]
[[lindex $root 0] getInst] setLocation [$pin_box xCenter] [expr {[$pin_box yMin] - 20000}]
puts "Clock: root buffer [[[lindex $root 0] getInst] getName] moved to the clock pin"

# Legalise the tree's buffers
detailed_placement -max_displacement {1000 250}

# Build again each gated branch whose leaves the tree builder spread wide
set rebuilt [rebuild_wide_gated_branches 150.0 $reports/cts_gated.txt]
puts "Clock: $rebuilt gated branches rebuilt"
detailed_placement -max_displacement {1000 250}

# Time the tree as sign-off does: the constraints read again with the tree
# built, so that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
file delete $reports/cts_latency.txt
report_clock_latencies $reports/cts_latency.txt "tree built"

# Clock arrival at a pin, in ns, midway between early and late
proc pin_arrival {iterm corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set seconds [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]
  return [sta::time_sta_ui $seconds]
}

# Clock arrival at a pin, in ns, on the timing as it stands
proc clock_arrival_now {iterm corner} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set seconds [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]
  return [sta::time_sta_ui $seconds]
}

# Mean clock arrival over pins, in ns, on parasitics estimated afresh
proc mean_pin_arrival {iterms corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival_now $iterm $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Clock each group of gates from beside a buffer of the tree
set bank_count [llength [lsort -unique [lmap iterm $bank_pins {[$iterm getInst] getName}]]]
set groups [balance_gated_branches $clock_net 150.0 $bank_count $reports/cts_gated.txt]
puts "Clock: $groups gate groups balanced"
detailed_placement -max_displacement {1000 250}

# Find the leaf buffers, those that drive registers
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set drives_flops 0
    foreach load [$output getITerms] {
      if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $inst
    } else {
      lappend nets $output
    }
  }
}
puts "Clock: [llength $leaves] leaf buffers drive registers"

# Clock each bank ahead of its registers, from a buffer on the tree above the
# nearest leaf. The banks sample their inputs about 1 ns after their clock
# (1.05 ns of hold at slow), and a bank clocked with its pin registers needed
# 2,054 hold buffers, which did not fit in the channels. Clocked early, the
# read data also arrives early, and the inputs keep over 5 ns of setup slack.
# Each bank takes the lowest node of the tree that clocks it at least 1.2 ns
# before the registers' mean at slow, or the clock pin's own net where no node
# is that early. With the tree's latency at 1.8 ns the south banks get about
# 1.05 ns, and hold repair covers the rest.
set early 1.2
set mean_slow [mean_clock_arrival core_clk slow]
set banks {}
foreach iterm $bank_pins {
  dict lappend banks [[$iterm getInst] getName] $iterm
}
set report [open $reports/cts_banks.txt w]
dict for {bank pins} $banks {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set x [expr {$x + [um [[$iterm getBBox] xCenter]] / [llength $pins]}]
    set y [expr {$y + [um [[$iterm getBBox] yCenter]] / [llength $pins]}]
  }
  set ranked {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    lappend ranked [list [expr {abs([um $leaf_x] - $x) + abs([um $leaf_y] - $y)}] $leaf]
  }
  set leaf [lindex [lsort -real -index 0 $ranked] 0 1]
  set bank_inst [[lindex $pins 0] getInst]

  # Make the bank's buffer and net
  set name [string map {. _ \\ {} \[ _ \] _} $bank]_clock
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Climb from the leaf towards the root until the bank is early enough. The
  # buffer stands in the column beside the bank's clock pin.
  set bank_box [$bank_inst getBBox]
  set beside [expr {[um [$bank_box xMax]] < $x + 1.0 ? [um [$bank_box xMax]] + 9.0 : [um [$bank_box xMin]] - 12.0}]
  $buffer setLocation [ord::microns_to_dbu $beside] [ord::microns_to_dbu $y]
  set node [[$leaf findITerm A] getNet]
  while {1} {
    set driver [$node getFirstOutput]
    if {[llength [$node getITerms]] <= 8} {
      # Stand the buffer beside the clock pin when it hangs on the pin's own
      # net. Beside the bank, its wire loaded the pin's driver and made the
      # whole tree 0.6 ns later.
      if {$driver eq "NULL"} {
        set pin_box [[$block findBTerm core_clk] getBBox]
        $buffer setLocation [$pin_box xCenter] [expr {[$pin_box yMin] - 20000}]
      }
      [$buffer findITerm A] connect $node
      set ahead [expr {$mean_slow - [pin_arrival [lindex $pins 0] slow]}]
      if {$ahead >= $early || $driver eq "NULL"} break
      [$buffer findITerm A] disconnect
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "no node of the tree clocks $bank $early ns early"
    }
    set node [[[$driver getInst] findITerm A] getNet]
  }
  set line [format "%s: from net %s, %.3f ns before the registers' mean at slow, %.3f at fast" $bank \
    [$node getName] $ahead [expr {[mean_clock_arrival core_clk fast] - [pin_arrival [lindex $pins 0] fast]}]]
  puts $report $line
  puts "Clock: $line"
}
close $report

# Lead the tree's nets between bands through the column
buffer_bank_crossings clock_crossing
global_connect

# Legalise the banks' buffers
detailed_placement -max_displacement {1000 250}

# Registers on the ports' paths, whose clock arrival sign-off holds within
# 0.5 ns of the registers' mean
proc port_register_clock_pins {} {
  set found {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match sg13g2_sdf* [get_property $cell ref_name]]} {
      dict set found [get_full_name $cell] [sta::sta_to_db_inst $cell]
    }
  }
  return [lmap inst [dict values $found] {$inst findITerm CLK}]
}

# A port register clocked over 0.3 ns after the mean at slow through a
# crossing buffer takes that buffer's input from one level higher up the
# tree, while that level drives under eight loads. The crossings' long wires
# clocked the BIST data register 0.6 ns late.
set report [open $reports/cts_crossings.txt w]
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean_slow [mean_clock_arrival core_clk slow]
set late_sinks [lmap sink [port_register_clock_pins] {
  expr {[clock_arrival_now $sink slow] - $mean_slow > 0.3 ? $sink : [continue]}
}]
foreach sink $late_sinks {
  # The crossing buffer on the register's clock path, if any
  set crossing ""
  set net [$sink getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    if {[regexp {_crossing_\d+$} [$driver getName]]} {
      set crossing $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$crossing eq ""} continue
  for {set climbs 0} {$climbs < 3} {incr climbs} {
    set late [expr {[mean_pin_arrival [list $sink] slow] - [mean_clock_arrival core_clk slow]}]
    if {$late <= 0.3} break
    set parent [[[$crossing findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]} break
    set higher [[[$parent getInst] findITerm A] getNet]
    if {[llength [$higher getITerms]] > 8} break
    [$crossing findITerm A] disconnect
    [$crossing findITerm A] connect $higher
    set line [format "%s: %.3f ns late; %s now hangs from %s" [[$sink getInst] getName] $late \
      [$crossing getName] [$higher getName]]
    puts $report $line
    puts "Clock: $line"
  }
  set line [format "%s: %.3f ns after the mean at slow" [[$sink getInst] getName] $late]
  puts $report $line
  puts "Clock: $line"
}
close $report
estimate_parasitics -placement
write_timing_summary $reports/cts_before_repair.txt

# Repair slew and capacitance, then setup, then hold at both corners with a
# margin for the difference between estimated and extracted wires. The setup
# margin of 0.3 ns covers the partition's timing inside the top: flat, its
# thinnest path (s2_forward to forward_word, +0.016 ns alone) read 0.25 ns
# slower, with the partition's clock pin driven by the top's trunk (run 026).
repair_design
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

# Lead the repair's new nets between bands through the column, and repair
# again around those buffers
if {[buffer_bank_crossings repair_crossing]} {
  global_connect
  detailed_placement -max_displacement {1000 250}
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05
}

# Every port keeps its buffer
require_port_buffers

detailed_placement -max_displacement {1000 250}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the tree and timing after repair
report_clock_latencies $reports/cts_latency.txt "after repair"
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $reports/cts_endpoints.txt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format end > $reports/cts_hold_endpoints.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 > $reports/cts_hold.txt
report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 > $reports/cts_hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_skew > $reports/cts_skew.txt
report_design_area
write_timing_summary $reports/cts_summary.txt

write_db $build/5_cts.odb
