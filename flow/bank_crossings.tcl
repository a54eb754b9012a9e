# Nets across the bank column

# The banks block Metal2 to Metal4, so a net between two rows of cells west of
# the spine (the south band, the channels and the north band) must run through
# the spine. The global router keeps a net inside its bounding box and routes
# such a net straight over the banks instead. Give every such net one buffer in
# the spine for each band that its loads lie in, apart from the driver's, so
# that each net meets the spine and one band at most.

# The band of a point: the number of banks whose centre lies below it, or
# "spine" east of the bank column
proc crossing_band {x y} {
  global crossing_spine crossing_centres
  if {$x >= $crossing_spine} {
    return spine
  }
  set band 0
  foreach centre $crossing_centres {
    if {$y > $centre} {
      incr band
    }
  }
  return $band
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_bank_crossings {prefix} {
  global crossing_spine crossing_centres
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [$inst getBBox]
    }
  }
  set crossing_spine [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
  set crossing_centres [lsort -integer [lmap box $banks {lindex [box_centre $box] 1}]]
  set spine_x [expr {$crossing_spine + [ord::microns_to_dbu 9.0]}]

  # Find the nets, first, since buffering adds nets
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_band [crossing_band {*}[box_centre [$driver getBBox]]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set band [crossing_band {*}[box_centre [$iterm getBBox]]]
      if {$band ne "spine" && $band ne $driver_band} {
        dict lappend loads $band $iterm
      }
    }
    set west [dict keys $loads]
    if {$driver_band ne "spine"} {
      lappend west $driver_band
    }
    if {[llength [lsort -unique $west]] >= 2} {
      lappend crossing [list $net $loads]
    }
  }

  # Drive each far band's loads from a buffer in the spine at their height
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set clock_master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  foreach item $crossing {
    lassign $item net loads
    dict for {band iterms} $loads {
      set y 0
      foreach iterm $iterms {
        incr y [lindex [box_centre [$iterm getBBox]] 1]
      }
      set y [expr {$y / [llength $iterms]}]
      set name ${prefix}_$added
      set master [expr {[$net getSigType] eq "CLOCK" ? $clock_master : $buffer_master}]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $spine_x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType [$net getSigType]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      incr added

      # A clock's loads over 100 um west of the spine get a second buffer at
      # their centre, so that the long wire from the spine ends on one buffer
      # and not on the registers' clock pins: from the spine alone, a leaf
      # 786 um away reached 0.2 ns of clock slew at the typical corner
      # against sign-off's 0.15.
      set x 0
      foreach iterm $iterms {
        incr x [lindex [box_centre [$iterm getBBox]] 0]
      }
      set x [expr {$x / [llength $iterms]}]
      if {[$net getSigType] eq "CLOCK" && $spine_x - $x > [ord::microns_to_dbu 100.0]} {
        set local [odb::dbInst_create $block $clock_master ${name}_local]
        $local setLocation $x $y
        $local setPlacementStatus PLACED
        set local_net [odb::dbNet_create $block ${name}_local_net]
        $local_net setSigType CLOCK
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $local_net
        }
        [$local findITerm A] connect $output
        [$local findITerm X] connect $local_net
        incr added
      }
    }
  }
  puts "Bank crossings: [llength $crossing] nets, $added buffers"
  return $added
}
