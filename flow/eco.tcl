# Band partition timing ECO on the routed partition

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
read_db $build/6_final.odb
set_wire_estimates
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports

# Time on the routed partition's extracted parasitics. They are read ahead of
# the constraints, whose port budgets count from the register clocked at the
# registers' mean arrival: chosen on estimates, that register sat 0.2 ns
# early, and 53 input paths left the ECO 0.21 ns short of hold at slow.
foreach corner $timing_corners {
  read_spef -corner $corner $build/eco/6_final_$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints
write_timing_summary $reports/eco_before.txt

# Note every cell's master and place, so that the nets of new, resized and
# moved cells can be found after the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extracted parasitics. Cells that were there keep their places.
remove_fillers
global_route -start_incremental

# Drive a bank's clock pins from a buffer beside them where they show over
# 0.5 ns of slew at slow on this stage's extraction, and upsize the net's own
# driver to sg13g2_buf_16. A bank clocked from the clock pin's own net hangs on a
# buffer beside that pin, far from the bank, and the antenna diodes that routing
# put on that long net took bank 0's pins to 0.692 ns at sign-off against the
# SRAM's 0.595 ns (run 050). The upsized driver alone gave 0.557 ns at slow but
# 0.388 ns at fast against 0.38, as the long wire dominates there.
set bank_clocks 0
set rebuffered_clock_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_u_sram_clock_buffer $name]} continue
  set net [[$inst findITerm X] getNet]
  set worst 0.0
  set bank_pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend bank_pins $pin
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + [ord::dbu_to_microns $pin_x]}]
      set y [expr {$y + [ord::dbu_to_microns $pin_y]}]
      set bank [$iterm getInst]
      set bank_iterm $iterm
    }
  }
  if {$worst <= 0.5} continue
  replace_cell $name sg13g2_buf_16
  set x [expr {$x / [llength $bank_pins]}]
  set y [expr {$y / [llength $bank_pins]}]
  set centre_x [ord::dbu_to_microns [expr {([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2}]]
  set offset [expr {$x > $centre_x ? 3.0 : -3.0}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $bank_pins \
    -location [list [expr {$x + $offset}] $y] \
    -buffer_name bank_clock_buffer_$bank_clocks -net_name bank_clock_net_$bank_clocks
  [$bank_iterm getNet] setSigType CLOCK
  lappend rebuffered_clock_pins {*}$bank_pins
  incr bank_clocks
  puts [format "ECO: %s drove its bank's clock pins at %.3f ns of slew; now sg13g2_buf_16 with a sg13g2_buf_8 beside the pins" $name $worst]
}
puts "ECO: $bank_clocks bank clock nets buffered at their pins"

# Repair hold at those banks' inputs with 0.4 ns more. Their clock nets changed
# here, and are timed on estimates that put the bank's clock early against
# sign-off's extraction at fast: a write data pin of bank 0 read +0.285 ns here
# and -0.047 ns at sign-off (run 050).
if {[llength $rebuffered_clock_pins]} {
  set_clock_uncertainty -hold 0.45 $rebuffered_clock_pins
}

# Buffer the bank input pins of a net, in each bank, when one of them lies
# over 100 um from the net's driver or shows over 0.35 ns of slew on this
# stage's extracted wires. The read addresses run from the S0
# register straight to the pins, and 14 of them reached 0.77 ns at sign-off's
# slow corner against the pins' 0.595 ns (run 024). Four BIST data pins of
# bank 3, nearer to their driver (a sg13g2_buf_1 with nine loads), reached
# 0.597 ns at sign-off against 0.382 here; buffered one by one, the buffers
# loaded that net further and the pins left on it reached 0.676 ns (run 027).
# So one buffer drives all the net's pins on a bank: sg13g2_buf_4 for one
# pin, beside it, and sg13g2_buf_8 for more, at their centre.
set bank_pin_slew 0.35
set bank_buffers 0
set bank_pins 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  set centre_x [expr {([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2}]
  set groups {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set pin [get_pins [$bank getName]/[[$iterm getMTerm] getName]]
    set flagged [expr {abs($x - $driver_x) + abs($y - $driver_y) >= [ord::microns_to_dbu 100]
      || [get_property $pin slew_max] >= $bank_pin_slew}]
    dict lappend groups [$net getName] [list $pin $x $y $flagged]
  }
  dict for {name members} $groups {
    if {![tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]]} continue
    set pins [lmap member $members {lindex $member 0}]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set offset [expr {$x > $centre_x ? 3.0 : -3.0}]
    insert_buffer -buffer_cell [expr {[llength $pins] == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}] \
      -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr {[ord::dbu_to_microns $x] + $offset}] [ord::dbu_to_microns $y]] \
      -buffer_name bank_pin_buffer_$bank_buffers -net_name bank_pin_net_$bank_buffers
    incr bank_buffers
    incr bank_pins [llength $pins]
  }
}
puts "ECO: $bank_pins bank input pins buffered by $bank_buffers buffers"

# Split every clock buffer's load over eight sinks into groups of eight, each
# behind a buffer of the same kind, so that the branches stay balanced. The
# tree's root buffer of the forward stage's gated clock drove 16 against the
# kit's limit of 8.
set clock_splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set sinks {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        lappend sinks [list [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] $x $y]
      }
    }
    if {[llength $sinks] <= 8} continue
    set sinks [lsort -integer -index 1 $sinks]
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
      set group [lrange $sinks $first [expr {$first + 7}]]
      set x_sum 0
      set y_sum 0
      foreach sink $group {
        set x_sum [expr {$x_sum + [lindex $sink 1]}]
        set y_sum [expr {$y_sum + [lindex $sink 2]}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell [[$inst getMaster] getName] -net [get_nets -of_objects [lindex $group 0 0]] \
        -load_pins [lmap sink $group {lindex $sink 0}] \
        -location [list [ord::dbu_to_microns [expr {$x_sum / $count}]] [ord::dbu_to_microns [expr {$y_sum / $count}]]] \
        -buffer_name clock_split_buffer_$clock_splits -net_name clock_split_net_$clock_splits
      incr clock_splits
    }
  }
}
puts "ECO: $clock_splits clock groups split off"

# The setup margin is the clock tree stage's, for the partition's paths inside the top
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
if {[llength $rebuffered_clock_pins]} {
  unset_clock_uncertainty -hold $rebuffered_clock_pins
}

# Every port keeps its buffer
require_port_buffers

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

# Where an upsized cell found no room among the held cells, place again with
# every cell free: the few neighbours that move are rerouted with the rest.
# With the 0.3 ns setup margin, 18 upsized cells left four overlaps (run 027).
if {[catch {check_placement} message]} {
  puts "ECO: overlaps left with the old cells held ($message); placing again with every cell free"
  detailed_placement
  check_placement -verbose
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
