# Top-level clock leaves brought to their registers, and SRAM inputs buffered at their
# pins, after the ECO

source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_db $build/6_1_eco.odb
read_band_views
read_spef -corner slow $build/6_1_eco_slow.spef
read_spef -corner fast $build/6_1_eco_fast.spef
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set reports $build/reports

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

# Find the register clock pins that stand over 600 um from their leaf's driver. The
# ECO's repair_design drives a leaf whose registers the tree stage left far away
# through a wire buffer at the leaf's near end, and the far registers then see the
# whole wire's slew (222 ps at typical in run 051).
set groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [pin_centre $driver] x0 y0
  set far {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) > 600.0} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    lappend groups [list $net $far]
  }
}
puts [format "Clock leaves: %d leaves with registers over 600 um from their driver, hold %.3f ns" [llength $groups] [sta::worst_slack -min]]

# Find the SRAM input pins whose slew at the slow corner is over 90% of the SRAMs' limit,
# the smallest max_transition of their slow Liberty views (0.5952 ns). The ECO's
# repair_design times the nets that it changes on estimates, and the last round's
# rerouting left one write-data pin of SRAM B at 0.621 ns in sign-off, driven from
# 377 um away (run 052).
set sram_limit Inf
foreach macro $::env(MACROS) {
  set stream [open $sram_views/lib/${macro}_slow_1p08V_125C.lib]
  foreach {-> value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?\s*;} [read $stream]] {
    set sram_limit [expr {min($sram_limit, $value)}]
  }
  close $stream
}
if {$sram_limit == Inf} {
  error "no max_transition in the SRAMs' slow Liberty views"
}
set sram_pins {}
foreach inst [instances_of RM_IHPSG13_*] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > 0.9 * $sram_limit} {
      lappend sram_pins [list $net $iterm $slew]
    }
  }
}
puts [format "SRAM pins: %d inputs over %.3f ns, 90%% of %.4f ns" [llength $sram_pins] [expr {0.9 * $sram_limit}] $sram_limit]
if {![llength $groups] && ![llength $sram_pins] && [sta::worst_slack -min] >= 0} {
  exit
}

# Keep every cell in place but the new buffers, and route with the ECO's reserves
remove_fillers
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Note each net's pins, to find the nets that the edits and the hold repair change
proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]]
  }
  return $nets
}
set pins_before [net_pins]

# Put a buffer beside each leaf's far registers, on the leaf's net
set touched {}
set index 0
foreach group $groups {
  lassign $group net far
  set xs [lmap iterm $far {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $far {lindex [pin_centre $iterm] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {$x + 3.0}] $y] -buffer_name clock_leaf_buffer_$index -net_name clock_leaf_net_$index
  puts [format "Clock leaves: %s, %d registers around (%.1f, %.1f) on a buffer of their own" [$net getName] [llength $far] $x $y]
  lappend touched $net
  incr index
}
# Drive each such SRAM pin from a buffer beside it, on its net
set index 0
foreach item $sram_pins {
  lassign $item net iterm slew
  lassign [pin_centre $iterm] x y
  set inst [$iterm getInst]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -location [list $x [expr {$y - 3.0}]] -buffer_name sram_pin_buffer_$index -net_name sram_pin_net_$index
  puts [format "SRAM pins: %s/%s at %.3f ns on a buffer of its own" [$inst getName] [[$iterm getMTerm] getName] $slew]
  lappend touched $net
  incr index
}

# The far registers are clocked later through their buffer, so repair the hold of
# their inputs, which have over 3 ns of setup slack (run 051). The new nets have
# no extraction yet, so a second pass repairs on the first pass's.
repair_timing -hold -hold_margin 0.1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route again every net whose pins changed, the leaves and the new nets among them, and
# every trunk net: the router drops pieces of a trunk's wide wires that it passes when
# it writes the net back, as in the ECO
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend touched $net
  }
}
set pins_after [net_pins]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
puts "Clock leaves: [llength $touched] nets to route again"
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/clock_leaves_drc.rpt -droute_end_iter 64 -verbose 1

# Repair the antennas that the rerouted leaves break, and route the repairs
proc count_antenna_nets {} {
  global reports
  utl::teeStringBegin
  check_antennas -report_file $reports/clock_leaves_antennas.txt
  regexp {Found (\d+) net violations} [utl::teeStringEnd] -> nets
  return $nets
}
set antenna_nets [count_antenna_nets]
for {set pass 1} {$antenna_nets > 0 && $pass <= 3} {incr pass} {
  puts "Clock leaves: antenna pass $pass on $antenna_nets nets"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/clock_leaves_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_nets [count_antenna_nets]
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets still break the antenna rule after the clock leaves' repair"
}

write_db $build/6_1_eco.odb
write_def $build/6_1_eco.def
write_verilog $build/6_1_eco.v
write_corner_parasitics {slow fast} $build/6_1_eco

# Report the timing on the new extraction
read_spef -corner slow $build/6_1_eco_slow.spef
read_spef -corner fast $build/6_1_eco_fast.spef
puts [format "Clock leaves: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
