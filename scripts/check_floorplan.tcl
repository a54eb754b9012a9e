# Band partition floorplan and scan check

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] wire_segments.tcl]
read_db $::env(ODB)
read_flow_constraints
set block [ord::get_db_block]
set failures 0
set passes 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Read the rows of signoff/pending that hold this check's own misses, keyed
# floorplan_NAME without a colon
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(floorplan_\w+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

# Report one check. A miss listed in signoff/pending stays open and is printed
# with its row, and a listed check that passes fails, so that its row is removed.
proc result {name ok detail} {
  global failures passes pending
  set listed [dict exists $pending floorplan_$name]
  if {$ok && !$listed} {
    incr passes
    puts "check_$name PASS $detail"
  } elseif {$ok} {
    incr failures
    puts "check_$name FAIL $detail, but signoff/pending still lists floorplan_$name"
  } elseif {$listed} {
    incr passes
    puts "check_$name OPEN $detail; pending: [dict get $pending floorplan_$name]"
  } else {
    incr failures
    puts "check_$name FAIL $detail"
  }
}

# Utilisation: 56% within one point in the final partition. Earlier stages are
# held to that target less the growth still to come: shared tie cells and
# repair after global placement, then the clock tree, timing and hold repair
# after detailed placement. Run 036 measured 50.2% after global placement,
# 52.1% after detailed placement and 56.5% after the ECO, so 13% and 8%.
set stage [file rootname [file tail $::env(ODB)]]
set growth [dict create 4_1_gplace 1.13 4_place 1.08]
set final_target 56.0
set target [expr {[dict exists $growth $stage] ? $final_target / [dict get $growth $stage] : $final_target}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
result utilisation [expr {abs($utilisation - $target) <= 1.0}] \
  [format "%.1f%% at %s, target %.1f%% within one point (final %.0f%%)" $utilisation $stage $target $final_target]

# Macros: four banks inside the die, on the grid, apart, two against the west
# edge and two against the east edge
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set ok [expr {[llength $macros] == 4}]
set detail "[llength $macros] banks"
set sides {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    set ok 0
    append detail ", [$inst getName] outside the die"
  }
  if {$x % $grid || $y % $grid} {
    set ok 0
    append detail ", [$inst getName] off the manufacturing grid"
  }
  if {[um [expr {[$box xMin] - [$core xMin]}]] <= 1.0} {
    dict set sides [$inst getName] west
  } elseif {[um [expr {[$core xMax] - [$box xMax]}]] <= 1.0} {
    dict set sides [$inst getName] east
  } else {
    set ok 0
    append detail ", [$inst getName] against neither the west nor the east edge"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && min([$box xMax], [$obox xMax]) > max([$box xMin], [$obox xMin]) &&
        min([$box yMax], [$obox yMax]) > max([$box yMin], [$obox yMin])} {
      set ok 0
      append detail ", [$inst getName] overlaps [$other getName]"
    }
  }
}
result macros $ok $detail

# Orientation: banks 0 and 1 are the south pair, 2 and 3 the north pair, the
# even banks west and the odd banks east, and every bank's signal pins face
# the centre column
source [file join [file dirname [info script]] .. flow pin_registers.tcl]
set by_name [lmap item [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {lindex $item 1}]
set ok [expr {[llength $by_name] == 4}]
set detail {}
foreach inst $by_name index {0 1 2 3} {
  if {$inst eq ""} break
  set wanted_side [expr {$index % 2 ? "east" : "west"}]
  set facing [expr {$index % 2 ? "west" : "east"}]
  set pins [pin_side $inst]
  set side [expr {[dict exists $sides [$inst getName]] ? [dict get $sides [$inst getName]] : "none"}]
  lappend detail "[$inst getName] [$inst getOrient] $side, pins $pins"
  if {$side ne $wanted_side || $pins ne $facing} {
    set ok 0
  }
}
set south [lrange $by_name 0 1]
set north [lrange $by_name 2 3]
foreach lower $south {
  foreach upper $north {
    if {[[$lower getBBox] yMax] >= [[$upper getBBox] yMin]} {
      set ok 0
      lappend detail "[$lower getName] not south of [$upper getName]"
    }
  }
}
result orientation $ok [join $detail "; "]

# Halos: no row within 7 um of a bank, nor any cell once the cells are legalised
set halo [ord::microns_to_dbu 7.0]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach cell [$block getInsts] {
    if {$stage eq "4_1_gplace" || [[$cell getMaster] isBlock]} continue
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x2 && [$cbox xMax] > $x1 && [$cbox yMin] < $y2 && [$cbox yMax] > $y1} {
      lappend intruders [$cell getName]
    }
  }
}
result halos [expr {[llength $intruders] == 0}] \
  "[llength $intruders] rows or cells within 7 um of a bank [lrange $intruders 0 4]"

# Pin sides: ev_* on the south edge within the column, every other signal pin
# on the north edge
set column_west [$core xMin]
set column_east [$core xMax]
foreach inst $macros {
  if {[dict exists $sides [$inst getName]] && [dict get $sides [$inst getName]] eq "west"} {
    set column_west [expr {max($column_west, [[$inst getBBox] xMax])}]
  } else {
    set column_east [expr {min($column_east, [[$inst getBBox] xMin])}]
  }
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  incr counted
  if {[string match ev_* $name]} {
    set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] > $column_west && [$box xMax] < $column_east}]
  } else {
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$ok} {
    lappend misplaced "$name at ([um [$box xMin]], [um [$box yMin]])"
  }
}
result pins [expr {[llength $misplaced] == 0}] "$counted signal pins, misplaced: [lrange $misplaced 0 4]"

# Layers: signals routed on Metal2 to Metal5, pins no higher
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach segment [wire_segments $wire] {
    if {[[lindex $segment 0] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
result layers [expr {$max_layer == $top_level && [llength $high] == 0}] \
  "signal layers up to level $max_layer (Metal5 is $top_level), above it: [lrange $high 0 4]"

# Chains: follow each scan_in through SCD and Q to its scan_out, across any
# buffers that repair put in
proc reach {net} {
  set flops {}
  set ports [lmap port [$net getBTerms] {$port getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [reach [$output getNet]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $flops $ports]
}

set clocks [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    dict set clocks [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
set chains 0
set on_chain 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    lassign [reach $net] flops ends
    if {[llength $flops] != 1 || $length > 100000} break
    set last [lindex $flops 0]
    incr length
    lappend domains [dict get $clocks [$last getName]]
    set net [[$last findITerm Q] getNet]
  }
  set domains [lsort -unique $domains]
  if {$length == 0 || [llength $flops] > 1 || "scan_out\[$index\]" ni $ends || [llength $domains] != 1 ||
      [string match *first_stage* [$last getName]]} {
    lappend broken "scan_in\[$index\]: $length flops, ends at {$ends}, clocks {$domains}"
  } else {
    incr chains
    incr on_chain $length
  }
  puts "chain $index: $length flops on $domains, ends at $ends"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result chains [expr {$chains == 4 && [llength $broken] == 0 && $on_chain == $scan_flops}] \
  "$chains chains hold $on_chain of $scan_flops scan flops [lrange $broken 0 3]"

puts "check_floorplan: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
