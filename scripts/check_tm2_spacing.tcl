# TopMetal2 spacing of wide lines (TM2.bR)

set min_space 5.0
set wide_width 5.0
set parallel_run 50.0
source [file join [file dirname [info script]] wire_segments.tcl]
set odb_file $::env(ODB)
puts "check_tm2_spacing: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Collect every TopMetal2 rectangle: supply wires, block pins and signal wires
set shapes {}
set signal_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2} continue
      lappend shapes [list [$net getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach segment [wire_segments $wire] {
      if {[lindex $segment 0] eq $tm2} {
        incr signal_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $tm2} continue
      lappend shapes [list [$bterm getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
puts "check_tm2_spacing: [llength $shapes] TopMetal2 rectangles, $signal_shapes on signal nets"

# Group touching rectangles into polygons
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  set group($i) $i
}
proc root {i} {
  upvar group group
  while {$group($i) != $i} {
    set i $group($i)
  }
  return $i
}
proc gaps {a b} {
  lassign $a - ax1 ay1 ax2 ay2
  lassign $b - bx1 by1 bx2 by2
  return [list [expr {max($bx1 - $ax2, $ax1 - $bx2)}] [expr {max($by1 - $ay2, $ay1 - $by2)}]]
}
proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}
for {set i 0} {$i < $count} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [gaps [lindex $shapes $i] [lindex $shapes $j]] dx dy
    if {$dx <= 0 && $dy <= 0} {
      set group([root $j]) [root $i]
    }
  }
}

# Check each pair of lines in different polygons that run side by side
set failures 0
set closest ""
for {set i 0} {$i < $count} {incr i} {
  set a [lindex $shapes $i]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [lindex $shapes $j]
    if {[root $i] == [root $j]} continue
    lassign $a net_a ax1 ay1 ax2 ay2
    lassign $b net_b bx1 by1 bx2 by2
    lassign [gaps $a $b] dx dy
    if {$dx > 0 && $dy < 0} {
      set space $dx
      set run [overlap $ay1 $ay2 $by1 $by2]
    } elseif {$dy > 0 && $dx < 0} {
      set space $dy
      set run [overlap $ax1 $ax2 $bx1 $bx2]
    } else {
      continue
    }
    set wide [expr {min($ax2 - $ax1, $ay2 - $ay1) > $wide_width || min($bx2 - $bx1, $by2 - $by1) > $wide_width}]
    if {!$wide || $run <= $parallel_run} continue
    if {$closest eq "" || $space < [lindex $closest 0]} {
      set closest [list $space $run $net_a $net_b [format "%.3f,%.3f" $ax1 $ay1] [format "%.3f,%.3f" $bx1 $by1]]
    }
    if {$space < $min_space} {
      puts [format "check_tm2_spacing: FAIL %s at (%.3f, %.3f) and %s at (%.3f, %.3f): %.3f um apart over %.1f um" \
        $net_a $ax1 $ay1 $net_b $bx1 $by1 $space $run]
      incr failures
    }
  }
}
if {$closest eq ""} {
  puts "check_tm2_spacing: no wide line runs beside another for over $parallel_run um"
} else {
  lassign $closest space run net_a net_b corner_a corner_b
  puts [format "check_tm2_spacing: closest wide pair %.3f um apart over %.1f um (%s at %s, %s at %s), limit %.1f um" \
    $space $run $net_a $corner_a $net_b $corner_b $min_space]
}
if {$signal_shapes > 0} {
  puts "check_tm2_spacing: FAIL $signal_shapes signal wire shapes on TopMetal2, which carries power alone"
  incr failures
}

if {$failures > 0} {
  puts "check_tm2_spacing: FAILED ($failures)"
  exit 1
}
puts "check_tm2_spacing: PASSED"
