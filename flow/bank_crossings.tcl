# Nets across the banks

# The banks block Metal2 to Metal4, so a net between two bands on the same
# side of the centre column (the south band, the centre band between the
# pairs and the north band) must run through the column. The global router
# keeps a net inside its bounding box and routes such a net straight over
# the banks instead. Give every such net one buffer at the column's edge for
# each band that its loads lie in, apart from the driver's, so that each net
# meets the column and one band at most.

# The band of a point: its side and the number of bank centres below it, or
# "column" between the banks
proc crossing_band {x y} {
  global crossing_column crossing_centres
  lassign $crossing_column west east
  if {$x >= $west && $x <= $east} {
    return column
  }
  set band [expr {$x < $west ? "west" : "east"}]
  set level 0
  foreach centre $crossing_centres {
    if {$y > $centre} {
      incr level
    }
  }
  return $band$level
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer and its output net, which takes the given loads
proc crossing_buffer {block master name input iterms x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$input getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

proc buffer_bank_crossings {prefix} {
  global crossing_column crossing_centres
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set west [$core xMin]
  set east [$core xMax]
  set centres {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $core_centre} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
    lappend centres [lindex [box_centre $box] 1]
  }
  set crossing_column [list $west $east]
  set crossing_centres [lsort -integer -unique $centres]
  set inset [ord::microns_to_dbu 9.0]

  # Find the nets, first, since buffering adds nets
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_band [crossing_band {*}[box_centre [$driver getBBox]]]
    set driver_level [regsub {^(west|east)} $driver_band {}]
    set loads {}
    set levels {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set band [crossing_band {*}[box_centre [$iterm getBBox]]]
      set level [regsub {^(west|east)} $band {}]
      if {$band ne "column" && $level ne $driver_level} {
        dict lappend loads $band $iterm
        lappend levels $level
      }
    }
    if {$driver_band ne "column"} {
      lappend levels $driver_level
    }
    if {[llength [lsort -unique $levels]] >= 2} {
      lappend crossing [list $net $loads]
    }
  }

  # Drive each far band's loads from a buffer at the column's edge, on their
  # side and at their height
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set clock_master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  foreach item $crossing {
    lassign $item net loads
    dict for {band iterms} $loads {
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [box_centre [$iterm getBBox]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set x [expr {$x / [llength $iterms]}]
      set y [expr {$y / [llength $iterms]}]
      set edge_x [expr {[string match west* $band] ? $west + $inset : $east - $inset}]
      set name ${prefix}_$added
      set master [expr {[$net getSigType] eq "CLOCK" ? $clock_master : $buffer_master}]
      set output [crossing_buffer $block $master $name $net $iterms $edge_x $y]
      incr added

      # A clock's loads over 100 um from the column get a second buffer at
      # their centre, so that the long wire from the column ends on one
      # buffer and not on the registers' clock pins: from the column alone, a
      # leaf 786 um away reached 0.2 ns of clock slew at the typical corner
      # against sign-off's 0.15.
      if {[$net getSigType] eq "CLOCK" && abs($edge_x - $x) > [ord::microns_to_dbu 100.0]} {
        crossing_buffer $block $clock_master ${name}_local $output $iterms $x $y
        incr added
      }
    }
  }
  puts "Bank crossings: [llength $crossing] nets, $added buffers"
  return $added
}
