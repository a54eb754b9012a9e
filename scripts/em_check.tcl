# Supply electromigration from the sign-off currents

set scale 1.25
set bar [expr {0.7 * 0.6}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$platform/lef/sg13g2_tech.lef"}]
set bin_size 10.0

# Stop with a failure that says why the check could not judge
proc cannot_run {reason} {
  puts "em_check: FAIL cannot run, $reason"
  exit 1
}

# Read the DC limits, in mA per um of width or per cut
if {![file readable $tech_lef]} {
  cannot_run "$tech_lef is missing"
}
set stream [open $tech_lef]
set layer ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    set limit($layer) $value
  } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY} $line]} {
    cannot_run "$tech_lef: layer $layer gives DCCURRENTDENSITY as a table, which this check does not read: $line"
  }
}
close $stream
puts "em_check: DC limits from $tech_lef: [join [lmap name [lsort [array names limit]] {format "%s %g" $name $limit($name)}] {, }]"

# Read the layout
if {![info exists ::env(LAYOUT)] || ![file readable $::env(LAYOUT)]} {
  cannot_run "the layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : {(LAYOUT unset)}}] is missing"
}
if {[file extension $::env(LAYOUT)] eq ".def"} {
  read_lef $tech_lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {int($bin_size * $dbu)}]
puts "em_check: layout $::env(LAYOUT), block [$block getName]"

# Index a box of a net's conductor in every bin that it touches
proc add_box {kind layer x0 y0 x1 y1 {payload ""}} {
  global bin boxes
  set entry [list $x0 $y0 $x1 $y1 $payload]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      lappend boxes($kind,$layer,$bx,$by) $entry
    }
  }
}

# Collect the net's wires, pins and vias as signoff's solver sees them
proc index_net {net} {
  global boxes vias via_rows
  array unset boxes
  array unset vias
  array unset via_rows
  set counts [dict create wire 0 pin 0 via 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$box isVia]} {
        add_box wire [[$box getTechLayer] getName] {*}$corners
        dict incr counts wire
        continue
      }
      set block_via [$box getBlockVia]
      set via [expr {$block_via ne "NULL" ? $block_via : [$box getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lassign [$box getViaXY] x y
      set cut_layer ""
      set centres {}
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          set cut_layer [[$shape getTechLayer] getName]
          lappend centres [list [expr {$x + ([$shape xMin] + [$shape xMax]) / 2}] [expr {$y + ([$shape yMin] + [$shape yMax]) / 2}]]
        }
      }
      if {[llength $centres] == 0} {
        cannot_run "a via of [$net getName] at ($x, $y) has no cut"
      }
      set id [dict get $counts via]
      set vias($id) [list $cut_layer $centres]
      add_box via $bottom/$top {*}$corners $id
      add_box wire $bottom {*}$corners
      add_box wire $top {*}$corners
      dict incr counts via
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        add_box wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        dict incr counts pin
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced]} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      add_box wire [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      dict incr counts pin
    }
  }
  return $counts
}

# Find the width of a segment's conductor across its run. That is the widest box
# that holds both nodes, or else the narrower of the widest boxes that hold each
# node, because a cell's supply pin joins its fingers to the rail in one polygon.
# A box is as wide as its narrower side, so that a rail segment over a supply
# finger is judged at the rail's width and not at the finger's length.
proc segment_width {layer x0 y0 x1 y1} {
  global bin boxes
  set both 0
  set first 0
  set second 0
  foreach key [lsort -unique [list wire,$layer,[expr {$x0 / $bin}],[expr {$y0 / $bin}] \
      wire,$layer,[expr {$x1 / $bin}],[expr {$y1 / $bin}]]] {
    if {![info exists boxes($key)]} continue
    foreach entry $boxes($key) {
      lassign $entry left bottom right top
      set across [expr {min($right - $left, $top - $bottom)}]
      set holds0 [expr {$x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top}]
      set holds1 [expr {$x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top}]
      if {$holds0 && $holds1} {
        set both [expr {max($both, $across)}]
      }
      if {$holds0} {
        set first [expr {max($first, $across)}]
      }
      if {$holds1} {
        set second [expr {max($second, $across)}]
      }
    }
  }
  return [expr {$both > 0 ? $both : min($first, $second)}]
}

# Find the via that joins the two nodes, preferring one that holds both
proc segment_via {bottom top x0 y0 x1 y1} {
  global bin boxes
  set found ""
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    set key via,$bottom/$top,[expr {$x / $bin}],[expr {$y / $bin}]
    if {![info exists boxes($key)]} continue
    foreach entry $boxes($key) {
      lassign $entry left lower right upper id
      set holds0 [expr {$x0 >= $left && $x0 <= $right && $y0 >= $lower && $y0 <= $upper}]
      set holds1 [expr {$x1 >= $left && $x1 <= $right && $y1 >= $lower && $y1 <= $upper}]
      if {$holds0 && $holds1} {
        return $id
      }
      if {($holds0 || $holds1) && $found eq ""} {
        set found $id
      }
    }
  }
  return $found
}

# Find the worst current per cut of a via. The solver joins a large via's cuts
# into a few segments, one for each node that it keeps along the via, so each cut
# is given to the nearest segment and shares that segment's current.
proc worst_cut {centres rows} {
  set count [llength $rows]
  set shares [lrepeat $count 0]
  if {$count == 1} {
    set shares [list [llength $centres]]
  } elseif {[llength $centres] * $count <= 50000} {
    foreach centre $centres {
      lassign $centre cx cy
      set nearest 0
      set best Inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $rows $index] rx ry
        set distance [expr {double($rx - $cx) ** 2 + double($ry - $cy) ** 2}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      lset shares $nearest [expr {[lindex $shares $nearest] + 1}]
    }
  } else {
    # Sweep along the long side of a long array
    set xs [lmap centre $centres {lindex $centre 0}]
    set ys [lmap centre $centres {lindex $centre 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -indices [lmap row $rows {lindex $row $axis}]]
    set positions [lmap index $order {lindex [lindex $rows $index] $axis}]
    set next 0
    foreach position [lsort -integer [lmap centre $centres {lindex $centre $axis}]] {
      while {$next + 1 < $count && abs([lindex $positions [expr {$next + 1}]] - $position) <= abs([lindex $positions $next] - $position)} {
        incr next
      }
      set index [lindex $order $next]
      lset shares $index [expr {[lindex $shares $index] + 1}]
    }
  }

  # Pass the current of a segment without cuts to the nearest one with cuts
  set currents [lmap row $rows {lindex $row 2}]
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $shares $index] > 0} continue
    lassign [lindex $rows $index] rx ry
    set nearest -1
    set best Inf
    for {set other 0} {$other < $count} {incr other} {
      if {[lindex $shares $other] == 0} continue
      lassign [lindex $rows $other] ox oy
      set distance [expr {double($ox - $rx) ** 2 + double($oy - $ry) ** 2}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    lset currents $nearest [expr {[lindex $currents $nearest] + [lindex $currents $index]}]
    lset currents $index 0.0
  }

  set worst {0.0 0 0 0}
  for {set index 0} {$index < $count} {incr index} {
    set cuts [lindex $shares $index]
    if {$cuts == 0} continue
    set per_cut [expr {[lindex $currents $index] / $cuts}]
    if {$per_cut >= [lindex $worst 0]} {
      set worst [list $per_cut $cuts {*}[lrange [lindex $rows $index] 0 1]]
    }
  }
  return $worst
}

# Note the worst ratio of a layer
proc judge {net layer ratio text} {
  global worst worst_text
  if {![info exists worst($layer)] || $ratio > $worst($layer)} {
    set worst($layer) $ratio
    set worst_text($layer) "$net $text"
  }
}

if {![info exists ::env(CURRENTS)] || [llength $::env(CURRENTS)] == 0} {
  cannot_run "no current file given (CURRENTS)"
}
set unmatched 0
set judged 0
foreach file $::env(CURRENTS) {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }

  # Name the net from the file, as signoff writes NET.current.csv
  if {![regsub {\.current\.csv$} [file tail $file] {} net_name]} {
    cannot_run "$file is not named NET.current.csv"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    cannot_run "$file: the layout has no net $net_name"
  }
  set counts [index_net $net]
  puts "em_check: $net_name: [dict get $counts wire] wires, [dict get $counts via] vias, [dict get $counts pin] pin shapes"

  # Judge each wire segment, and keep each via segment for its via
  set stream [open $file]
  set header [gets $stream]
  if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    cannot_run "$file: unexpected header: $header"
  }
  set rows 0
  set net_unmatched 0
  while {[gets $stream line] >= 0} {
    incr rows
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      cannot_run "$file line [expr {$rows + 1}]: cannot read: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
    if {![string is double -strict $amperes] || ![string is double -strict $x0] || ![string is double -strict $y0]
        || ![string is double -strict $x1] || ![string is double -strict $y1]} {
      cannot_run "$file line [expr {$rows + 1}]: cannot read: $line"
    }
    set milliamperes [expr {abs($amperes) * 1000.0 * $scale}]
    set points [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]

    if {$layer0 eq $layer1} {
      # Judge a wire by its current over its width
      if {![info exists limit($layer0)]} {
        cannot_run "$file line [expr {$rows + 1}]: layer $layer0 has no DC limit"
      }
      set width [segment_width $layer0 {*}$points]
      if {$width == 0} {
        incr net_unmatched
        if {$net_unmatched <= 5} {
          puts "em_check: $net_name: no conductor on $layer0 holds the segment $line"
        }
        continue
      }
      set width_um [expr {double($width) / $dbu}]
      set ratio [expr {$milliamperes / $width_um / ($bar * $limit($layer0))}]
      judge $net_name $layer0 $ratio [format "%.4g mA in %.3g um at (%s, %s)-(%s, %s)" $milliamperes $width_um $x0 $y0 $x1 $y1]
      incr judged
    } else {
      # Keep a via segment for its via
      set id [segment_via $layer0 $layer1 {*}$points]
      if {$id eq ""} {
        set id [segment_via $layer1 $layer0 {*}$points]
      }
      if {$id eq ""} {
        incr net_unmatched
        if {$net_unmatched <= 5} {
          puts "em_check: $net_name: no via between $layer0 and $layer1 holds the segment $line"
        }
        continue
      }
      lappend via_rows($id) [list [expr {([lindex $points 0] + [lindex $points 2]) / 2}] \
        [expr {([lindex $points 1] + [lindex $points 3]) / 2}] $milliamperes]
    }
  }
  close $stream

  # Judge each via by its worst cut
  foreach id [array names via_rows] {
    lassign $vias($id) cut_layer centres
    if {![info exists limit($cut_layer)]} {
      cannot_run "via layer $cut_layer has no DC limit"
    }
    lassign [worst_cut $centres $via_rows($id)] per_cut cuts x y
    set ratio [expr {$per_cut / ($bar * $limit($cut_layer))}]
    judge $net_name $cut_layer $ratio [format "%.4g mA per cut, %d cuts sharing, at (%.3f, %.3f)" $per_cut $cuts \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr judged
  }
  puts "em_check: $net_name: $rows segments read, $net_unmatched on no conductor"
  incr unmatched $net_unmatched
}

# Report the worst ratio of each layer against its bar
set overall 0.0
set overall_layer ""
foreach layer [lsort [array names worst]] {
  set verdict [expr {$worst($layer) > 1.0 ? "FAIL" : "ok"}]
  puts [format "em_check: %-4s %-9s worst %.3f of %.0f%% of the limit: %s" $verdict $layer $worst($layer) \
    [expr {100 * $bar}] $worst_text($layer)]
  puts [format "FIGURE em_ratio_%s_%s %.4f" [$block getName] $layer $worst($layer)]
  if {$worst($layer) > $overall} {
    set overall $worst($layer)
    set overall_layer $layer
  }
}
puts [format "FIGURE em_ratio_%s %.4f" [$block getName] $overall]
puts "em_check: $judged wires and vias judged at $scale times the sign-off currents"

if {$judged == 0} {
  cannot_run "no segment was judged"
}
if {$unmatched > 0} {
  puts "em_check: FAIL $unmatched segments lie on no conductor of the layout, so their width is unknown"
  exit 1
}
if {$overall > 1.0} {
  puts [format "em_check: FAIL %s is %.3f of the bar" $overall_layer $overall]
  exit 1
}
puts [format "em_check: PASS, worst %.3f of the bar on %s" $overall $overall_layer]
