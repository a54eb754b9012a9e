# Lock hysteresis ECO on the routed release 1.1 top

source flow/top_load.tcl
source flow/extract.tcl

set start $::env(ECO_START)
set reports $build/reports
file mkdir $reports
read_db $start.odb
read_band_views
set_wire_estimates
set block [ord::get_db_block]
set report [open $reports/eco_lock.txt w]

# Time unchanged nets on the start's extraction
read_spef -corner slow ${start}_slow.spef
read_spef -corner fast ${start}_fast.spef
set ::clock_tree_built 1
read_flow_constraints
keep_buf_1_out_of_repair

# Instance lookup with the netlist's escaped bus brackets
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

proc pin_net {inst_name pin} {
  set net [[find_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Keep each instance's master and place and each net's pins, to count the change
proc snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# Keep the router's state through the edits, with the layers and adjustments of the top's own ECO
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Take the fill out, noting each filler, so that the new cells can be legalised
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
proc save_fillers {} {
  global fill_cells
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fillers
}

set fillers [save_fillers]
remove_fillers
global_route -start_incremental

# The mbist_en port reaches the logic through its input buffer
set mbist_en_port [[$block findBTerm mbist_en] getNet]
set mbist_en_net $mbist_en_port
foreach iterm [$mbist_en_port getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set mbist_en_net [[[$iterm getInst] findITerm X] getNet]
  }
}

# Patch inputs: the frozen netlist's nets at the register boundary
set inputs [dict create]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set inputs next_confidence:$bit [pin_net "u_estimator.write_confidence\[$bit\]_reg" D]
}
dict set inputs estimator_ready:0 [pin_net u_estimator.sweep_pending_reg Q]
dict set inputs bist_seen:0 [pin_net u_estimator.bist_seen_reg Q]
dict set inputs mbist_en:0 $mbist_en_net
dict set inputs mbist_active:0 [pin_net u_mbist.mbist_active_reg Q]
dict set inputs fetched_hit:0 [pin_net u_estimator.fetched_hit_reg Q]
dict set inputs write_lock:0 [pin_net u_estimator.write_lock_reg Q]

# State A's read data leaves the SRAM through a buffer at its pin, as every bit does
set state_lock [pin_net u_estimator.u_state_a.u_sram {A_DOUT[18]}]
set pin_buffer [lindex [lmap iterm [$state_lock getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
if {[load_count $state_lock] != 1 || ![string match sg13g2_buf_* [[$pin_buffer getMaster] getName]]} {
  error "ECO: state A's read data bit 18 does not leave through one buffer"
}
dict set inputs state_lock:0 [[$pin_buffer findITerm X] getNet]
dict set inputs register_access:0 [pin_net u_registers.u_bridge_core.register_access_reg Q]
dict set inputs register_write:0 [pin_net u_registers.u_bridge_core.register_write_reg Q]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set inputs register_address:$bit [pin_net "u_registers.u_bridge_core.register_address\[$bit\]_reg" Q]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set inputs register_write_data:$bit [pin_net "u_registers.u_bridge_core.register_write_data\[$bit\]_reg" Q]
  dict set inputs next_read_data:$bit [pin_net "u_registers.u_bridge_core.held_read_data\[$bit\]_reg" D]
}

# Patch outputs: the pins that they take over
set outputs [dict create next_write_lock:0 [list [find_iterm u_estimator.write_lock_reg D]]]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set outputs next_held_read_data:$bit [list [find_iterm "u_registers.u_bridge_core.held_read_data\[$bit\]_reg" D]]
}

# Create the patch's cells and nets; clock, reset and scan pins are joined below
source $build/lock_patch_cells.tcl
set new_nets [dict create]
set new_insts {}
set flops {}
set old_nets {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: can't create $name, the name may be taken"
  }
  lappend new_insts $inst
  if {[string match sg13g2_sdf* $master_name]} {
    lappend flops $inst
  }
  foreach {pin reference} $pins {
    lassign [split $reference :] kind port bit
    if {$kind eq "port" && $port in {core_clk stored_clock core_rst_n}} {
      continue
    }
    if {$kind eq "port" && [dict exists $inputs $port:$bit]} {
      set net [dict get $inputs $port:$bit]
    } else {
      set key [expr {$kind eq "port" ? "$port:$bit" : $port}]
      if {![dict exists $new_nets $key]} {
        set net_name [expr {$kind eq "port" ? "eco_lock_${port}_$bit" : $port}]
        dict set new_nets $key [odb::dbNet_create $block $net_name]
      }
      set net [dict get $new_nets $key]
    }
    [$inst findITerm $pin] connect $net
  }
}

# Hand the outputs' loads over from the frozen logic
dict for {key iterms} $outputs {
  if {![dict exists $new_nets $key]} {
    error "ECO: the patch drives no $key"
  }
  foreach iterm $iterms {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $new_nets $key]
  }
}

# Store the lock flag in state A bit 18, which the start ties low
set lock_bit [find_iterm u_estimator.u_state_a.u_sram {B_DIN[18]}]
lappend old_nets [$lock_bit getNet]
$lock_bit disconnect
$lock_bit connect [dict get $inputs write_lock:0]

# Remove the logic that drove the taken pins alone, back to registers, ports and shared nets
set removed {}
proc remove_dead {net} {
  global removed
  if {[load_count $net] != 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}
foreach net $old_nets {
  remove_dead $net
}
puts "ECO: [llength $new_insts] cells added, [llength $removed] without a load removed"

# Place each new cell at the middle of the start pins and placed new cells that
# it reaches, in two groups so that neither pulls the other across the strip:
# the lock flag's logic beside the estimator's write register, LOCK and its read
# path beside the register file. The flag's logic is the fan-in of the new D of
# write_lock back to registers.
set driver_of [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set driver_of [[$iterm getNet] getName] $inst
    }
  }
}
set flag_group [dict create]
set frontier [list [[find_iterm u_estimator.write_lock_reg D] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {![dict exists $driver_of [$net getName]]} continue
  set inst [dict get $driver_of [$net getName]]
  if {[dict exists $flag_group [$inst getName]]} continue
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  dict set flag_group [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}

# A gate that also feeds LOCK's read path stays with LOCK
proc feeds_outside {name} {
  global flag_group write_lock_d
  foreach iterm [[find_inst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && $load ne $write_lock_d && ![dict exists $flag_group [[$load getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}
set write_lock_d [find_iterm u_estimator.write_lock_reg D]
for {set changed 1} {$changed} {} {
  set changed 0
  foreach name [dict keys $flag_group] {
    if {[feeds_outside $name]} {
      dict unset flag_group $name
      set changed 1
    }
  }
}
dict set flag_group u_estimator.stored_lock_reg 1
puts "ECO: [dict size $flag_group] cells in the lock flag's logic, [expr {[llength $new_insts] - [dict size $flag_group]}] in LOCK and its read path"

proc pin_places {inst placed {grouped 1}} {
  global flag_group
  set group [dict exists $flag_group [$inst getName]]
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      set new [dict exists $placed [$other_inst getName]]
      if {$grouped && $new && [dict exists $flag_group [$other_inst getName]] != $group} continue
      if {$new || [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [inst_centre $other_inst] x y
        lappend places [list $x $y]
      }
    }
  }
  return $places
}
set flag_anchor [inst_centre [find_inst u_estimator.write_lock_reg]]
set placed [dict create]

# Hang stored_lock on the stored-state leaf with room whose registers stand
# nearest the buffer at its SRAM pin, in the middle of those registers, so that
# the leaf's wire stays short; the buffered read data goes the rest of the way
proc pin_nets {pattern pin} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[string match tiehi* [$net getName]] || [string match tielo* [$net getName]]} continue
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc sink_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [inst_centre [$iterm getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}
set fanout_limit 8
set stored_lock [find_inst u_estimator.stored_lock_reg]
set stored_leaf NULL
foreach net [pin_nets u_estimator.stored_* CLK] {
  if {[load_count $net] >= $fanout_limit} continue
  set d [distance [inst_centre $pin_buffer] [sink_centre $net]]
  if {$stored_leaf eq "NULL" || $d < $stored_distance} {
    set stored_leaf $net
    set stored_distance $d
  }
}
if {$stored_leaf eq "NULL"} {
  error "ECO: no stored-state leaf has room for stored_lock"
}
$stored_lock setLocation {*}[sink_centre $stored_leaf]
$stored_lock setPlacementStatus PLACED
dict set placed [$stored_lock getName] 1
for {set pass 0} {$pass < 8 && [dict size $placed] < [llength $new_insts]} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]]} continue
    set places [pin_places $inst $placed [expr {$pass < 4}]]
    if {[llength $places] == 0} continue

    # Hold the flag's logic near write_lock, whose D ends its slowest path
    if {[dict exists $flag_group [$inst getName]]} {
      lappend places {*}[lrepeat [llength $places] $flag_anchor]
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] < [llength $new_insts]} {
  error "ECO: [expr {[llength $new_insts] - [dict size $placed]}] new cells reach no placed pin"
}

# Join each new flop to the nearest net of a kind that has room below the fanout
# limit: a leaf of its clock's tree, a reset net and a scan enable net
proc nearest_net {inst candidates} {
  global fanout_limit
  set best NULL
  set best_distance 0
  set here [inst_centre $inst]
  foreach net $candidates {
    if {[load_count $net] >= $fanout_limit} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set d [distance $here [inst_centre [$driver getInst]]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no net with room for [$inst getName] among [llength $candidates]"
  }
  return $best
}


# Registers of LOCK take the leaves and resets of the register file's own
# configuration registers; the stored flag takes the leaves of the stored state
set register_leaves [pin_nets u_registers.u_register_file.cfg_* CLK]
set register_resets [concat [pin_nets u_registers.u_register_file.* RESET_B] [pin_nets u_registers.u_bridge_core.* RESET_B]]
set stored_leaves [pin_nets u_estimator.stored_* CLK]
set scan_enables [pin_nets * SCE]
puts "ECO: [llength $register_leaves] register leaves, [llength $register_resets] resets, [llength $stored_leaves] stored-state leaves, [llength $scan_enables] scan enable nets"


# Buffer the new nets that run across the strip, then legalise the new cells
# alone: every start cell is locked around the placer
lassign [snapshot] cells_patched nets_patched
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_patched $name]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -max_wire_length 800
foreach net $held {
  $net setDoNotTouch 0
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_insts $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach inst $flops {
  set name [$inst getName]
  if {[string match u_estimator.stored_* $name]} {
    set leaf $stored_leaf
  } else {
    set leaf [nearest_net $inst $register_leaves]
    [$inst findITerm RESET_B] connect [nearest_net $inst $register_resets]
  }
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SCE] connect [nearest_net $inst $scan_enables]
  puts $report "flop $name at [$inst getLocation]: clock [$leaf getName], reset [[[$inst findITerm RESET_B] getNet] getName], scan enable [[[$inst findITerm SCE] getNet] getName]"
}

# Stitch the new flops into the chain beside the nearest start flop of their kind:
# the flop that fed that flop's scan input now feeds the first new one
proc stitch_beside {members pattern} {
  global report
  set centre {0 0}
  foreach inst $members {
    lassign [inst_centre $inst] x y
    set centre [list [expr {[lindex $centre 0] + $x}] [expr {[lindex $centre 1] + $y}]]
  }
  set centre [list [expr {[lindex $centre 0] / [llength $members]}] [expr {[lindex $centre 1] / [llength $members]}]]
  set next NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $members || ![string match $pattern [$inst getName]]} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {$next eq "NULL" || [distance $centre [inst_centre $inst]] < [distance $centre [inst_centre $next]]} {
      set next $inst
    }
  }
  set scan_input [$next findITerm SCD]
  set previous [$scan_input getNet]
  set driver [net_driver $previous]
  set here [expr {$driver eq "NULL" ? $centre : [inst_centre [$driver getInst]]}]

  # Visit the new flops nearest first
  set left $members
  set order {}
  while {[llength $left] > 0} {
    set best [lindex $left 0]
    foreach inst $left {
      if {[distance $here [inst_centre $inst]] < [distance $here [inst_centre $best]]} {
        set best $inst
      }
    }
    lappend order $best
    set here [inst_centre $best]
    set left [lsearch -all -inline -not -exact $left $best]
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $scan_input disconnect
  $scan_input connect $previous
  puts $report "scan: [llength $order] flops on [chain_of [lindex $order 0]] ahead of [$next getName]: [lmap inst $order {$inst getName}]"
}
# Name a flop's chain by walking its scan inputs back to the chain's port
proc chain_of {inst} {
  set net [[$inst findITerm SCD] getNet]
  for {set step 0} {$step < 10000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set pin [expr {[string match sg13g2_sdf* [[$cell getMaster] getName]] ? "SCD" : "A"}]
    if {[$cell findITerm $pin] eq "NULL"} break
    set net [[$cell findITerm $pin] getNet]
  }
  return "no chain"
}

# Count a chain's flops from its scan output back to its scan input
proc chain_length {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  for {set step 0} {$step < 10000} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $flops
    }
    set cell [$driver getInst]
    if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
      incr flops
      set net [[$cell findITerm SCD] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] > 0} {
      return $flops
    }
  }
  error "ECO: chain $index does not end"
}

# Trace a pin back through buffers, inverters, delay cells and clock gates to a
# register or a port, naming the clock gates passed
proc trace_source {iterm} {
  set net [$iterm getNet]
  set gates {}
  for {set step 0} {$step < 200} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list undriven $gates]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      lappend gates [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [list [$cell getName] $gates]
    }
  }
  error "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no source within 200 cells"
}

set chains_before {}
foreach index {16 17 18 19} {
  lappend chains_before [chain_length $index]
}

set register_flops {}
set stored_flops {}
foreach inst $flops {
  if {[string match *cfg_* [$inst getName]]} {
    lappend register_flops $inst
  } else {
    lappend stored_flops $inst
  }
}
stitch_beside $register_flops u_registers.u_register_file.cfg_*
stitch_beside $stored_flops u_estimator.stored_*
set chains_after {}
foreach index {16 17 18 19} {
  lappend chains_after [chain_length $index]
}
puts $report "scan chains 16 to 19: $chains_before flops before, $chains_after after"

# Hold each new flop's clock, reset and scan enable to the sources of its kind:
# LOCK on the ungated register tree and the configuration registers' reset,
# stored_lock behind the stored-state gate, every scan enable from scan_en
set window [find_inst "u_registers.u_register_file.cfg_window_min\[0\]_reg"]
set stored [find_inst "u_estimator.stored_period\[0\]_reg"]
foreach inst $flops {
  set kind [expr {$inst in $register_flops ? $window : $stored}]
  foreach pin {CLK RESET_B SCE} {
    set found [trace_source [$inst findITerm $pin]]
    set expected [trace_source [$kind findITerm $pin]]

    # Registers without a reset hold RESET_B high, each from a tie cell of its own place
    if {$pin eq "RESET_B" && $inst in $stored_flops} {
      set found [[[find_inst [lindex $found 0]] getMaster] getName]
      set expected [[[find_inst [lindex $expected 0]] getMaster] getName]
    }
    if {$found ne $expected} {
      error "ECO: [$inst getName]/$pin comes from $found, [$kind getName]/$pin from $expected"
    }
    puts $report "source [$inst getName]/$pin: $found"
  }
}

# Fill again, and give each filler that lands where a start filler stood, of
# the same kind, that filler's name, so that only the fill under new cells is
# new. The placer ignores fill, so the start's fill is never put back as such,
# and the router loses track of a renamed cell, so each is made anew.
proc refill {fillers} {
  global fill_cells report
  set block [ord::get_db_block]
  filler_placement -prefix ECO_FILL_ $fill_cells
  set names [dict create]
  foreach filler $fillers {
    lassign $filler name master x y orient
    dict set names [list $master $x $y $orient] $name
  }
  set renamed 0
  set added 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_cells || ![string match ECO_FILL_* [$inst getName]]} continue
    set key [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $names $key] && [$block findInst [dict get $names $key]] eq "NULL"} {
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $master [dict get $names $key]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr renamed
    } else {
      incr added
    }
  }
  global_connect
  puts $report "fill: [llength $fillers] fillers before, $renamed in place again, [expr {[llength $fillers] - $renamed}] gone, $added new"
}
refill $fillers

# Route again every net whose pins changed, and every trunk, since the router
# reworks the trunks that it passes
lassign [snapshot] cells_after nets_after
set moved {}
set resized {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} continue
  set after [dict get $cells_after $name]
  if {[lindex $after 0] ne [lindex $state 0]} {
    lappend resized "$name [lindex $state 0] [lindex $after 0]"
  }
  if {[lrange $after 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getNonDefaultRule] ne "NULL" || ![dict exists $nets_before $name]
      || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "ECO: [llength $moved] start cells moved, [llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/eco_lock_drc.rpt -droute_end_iter 64 -verbose 1

# Repair the antennas on the rerouted nets
proc count_antenna_nets {} {
  global reports
  utl::teeStringBegin
  check_antennas -report_file $reports/eco_lock_antennas.txt
  regexp {Found (\d+) net violations} [utl::teeStringEnd] -> nets
  return $nets
}
set antenna_nets [count_antenna_nets]
for {set pass 1} {$antenna_nets > 0 && $pass <= 3} {incr pass} {
  puts "ECO: antenna pass $pass on $antenna_nets nets"
  set fillers [save_fillers]
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  refill $fillers
  detailed_route -output_drc $reports/eco_lock_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_nets [count_antenna_nets]
}

write_db $build/6_1_eco.odb
write_def $build/6_1_eco.def
write_verilog $build/6_1_eco.v

# Report the change and the timing on the new extraction
set markers 0
if {[file exists $reports/eco_lock_drc.rpt]} {
  set file [open $reports/eco_lock_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set added {}
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before [$inst getName]] && $master ni $fill_cells} {
    dict incr added $master
    incr count
  }
}
puts $report "added $count: $added"
puts $report "removed [llength $removed]: $removed"
puts $report "start cells resized [llength $resized]: $resized"
puts $report "start cells moved [llength $moved]: $moved"
puts $report "nets routed again [llength $touched]"
puts $report "router markers $markers, antenna nets $antenna_nets"
write_corner_parasitics {slow fast} $build/6_1_eco
read_spef -corner slow $build/6_1_eco_slow.spef
read_spef -corner fast $build/6_1_eco_fast.spef
puts $report [format "setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach pin [list u_estimator.write_lock_reg/D u_estimator.stored_lock_reg/D] {
  report_checks -to $pin -path_delay max -format full_clock_expanded >> $reports/eco_lock_paths.txt
}
close $report
timing_summary $reports/eco_timing.txt
