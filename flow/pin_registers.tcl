# Register placement

# Place the registers that a bank's pins drive or are driven by, directly, in
# the rows beside those pins, each in the row nearest its own pin and as close
# to the pin edge as that row allows. The banks stand turned, so their pins lie
# on an east or west edge. Registers that serve several banks are left to the
# placer. The registers are fixed in place, so the placer works around them.
proc place_pin_registers {master halo depth} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $halo]
  set reach [ord::microns_to_dbu $depth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set placed 0

  # Find each bank's own pin registers
  set owners [dict create]
  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $master} continue
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $bank || ![string match sg13g2_sdf* [[$inst getMaster] getName]] ||
            [[$other getMTerm] getName] ni {D Q}} continue
        dict set owners [$inst getName] [$bank getName] [list $pin_y $inst]
      }
    }
  }

  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $master} continue
    set box [$bank getBBox]
    set side [pin_side $bank]
    if {$side ni {east west}} {
      error "[$bank getName] has its pins on the $side edge, not facing the column"
    }

    # Keep the registers of this bank alone
    set wanted {}
    dict for {name banks} $owners {
      if {[dict size $banks] == 1 && [dict exists $banks [$bank getName]]} {
        dict set wanted $name [dict get $banks [$bank getName]]
      }
    }

    # Take the rows beside the pin edge, each with a cursor that starts at the
    # halo and moves away from the bank
    set rows {}
    set cursors {}
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox yMax] <= [$box yMin] || [$rbox yMin] >= [$box yMax]} continue
      set slack [ord::microns_to_dbu 2.0]
      if {$side eq "east" && [$rbox xMin] >= [$box xMax] && [$rbox xMin] <= [$box xMax] + $margin + $slack} {
        set start [$rbox xMin]
      } elseif {$side eq "west" && [$rbox xMax] <= [$box xMin] && [$rbox xMax] >= [$box xMin] - $margin - $slack} {
        set start [$rbox xMax]
      } else {
        continue
      }
      lappend rows [list [expr {([$rbox yMin] + [$rbox yMax]) / 2}] $row $start]
    }
    set edge [expr {$side eq "east" ? [$box xMax] + $margin : [$box xMin] - $margin}]
    if {![llength $rows]} {
      error "no rows beside the $side edge of [$bank getName]"
    }

    # Place the registers in the order of their pins, each in the row nearest
    # its pin that still has room within the depth
    set used 0
    set state [dict create]
    foreach item [lsort -integer -index 0 [dict values $wanted]] {
      lassign $item pin_y inst
      set width [[$inst getMaster] getWidth]
      set width [expr {($width + $site_width - 1) / $site_width * $site_width}]
      set choice ""
      foreach candidate [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $pin_y)}] {*}$row}]] {
        lassign $candidate distance centre row start
        set cursor [expr {[dict exists $state $row] ? [dict get $state $row] : $start}]
        # Leave two sites free after each register, so that repair can
        # upsize it in place
        if {$side eq "east"} {
          set x $cursor
          set next [expr {$cursor + $width + 2 * $site_width}]
          set depth_used [expr {$next - $edge}]
        } else {
          set x [expr {$cursor - $width - 2 * $site_width}]
          set next $x
          set depth_used [expr {$edge - $next}]
        }
        if {$depth_used <= $reach} {
          set choice [list $row $x $next]
          break
        }
      }
      if {$choice eq ""} {
        error "no room for [$inst getName] beside [$bank getName]"
      }
      lassign $choice row x next
      dict set state $row $next
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr placed
    }
    puts [format "Pin registers: %d of %s beside its %s edge in %d rows" [dict size $wanted] [$bank getName] $side [dict size $state]]
  }
  return $placed
}

# The side of a bank that its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}] \
    north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

# Place the registers whose names match a pattern as a block of rows between
# x_min and x_max, from the row at y_start upwards, in name order, and fix them
proc place_register_block {pattern x_min x_max y_start} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts [list [$inst getName] $inst]
    }
  }
  set insts [lmap item [lsort -dictionary -index 0 $insts] {lindex $item 1}]

  # Take the rows that span the block, from y_start upwards
  set left [ord::microns_to_dbu $x_min]
  set right [ord::microns_to_dbu $x_max]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] >= [ord::microns_to_dbu $y_start]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]

  # Fill each row from the west, a site apart
  set index 0
  set x $left
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $right} {
      incr index
      set x $left
    }
    set row [lindex $rows $index]
    if {$row eq ""} {
      error "no room for $pattern between x = $x_min and $x_max above y = $y_start"
    }
    set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin] + $site_width - 1) / $site_width * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $site_width}]
  }
  puts [format "Registers: %d of %s in %d rows from y = %.2f" [llength $insts] $pattern [expr {$index + 1}] $y_start]
  return [llength $insts]
}
