# Shared tie cells

# Give each tied input a tie cell that it shares with the tied inputs near it.
# The loads are binned on a grid of pitch um and each bin is cut into groups of
# at most fanout loads, each group driven by one new tie cell at its centre.
# Nets that reach a port keep their tie cell, since scan stitching and the port
# buffers expect it.
proc share_tie_cells {master_name port fanout pitch} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set pitch_dbu [ord::microns_to_dbu $pitch]

  # Collect the loads of every tie cell of this kind
  set loads {}
  set old_cells 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
      continue
    }
    if {[llength [$net getBTerms]] != 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr old_cells
  }

  # Bin the loads by place
  set bins [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend bins [list [expr {$x / $pitch_dbu}] [expr {$y / $pitch_dbu}]] [list $x $y $iterm]
  }

  # Drive each group of a bin from a tie cell at its centre
  set prefix [string map {sg13g2_ ""} $master_name]
  set new_cells 0
  foreach key [lsort -dictionary [dict keys $bins]] {
    set members [lsort -integer -index 0 [dict get $bins $key]]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set name ${prefix}_shared_$new_cells
      set net [odb::dbNet_create $block ${name}_net]
      set inst [odb::dbInst_create $block $master $name]
      [$inst findITerm $port] connect $net
      set x 0
      set y 0
      foreach member $group {
        lassign $member member_x member_y iterm
        $iterm connect $net
        incr x $member_x
        incr y $member_y
      }
      $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $inst setPlacementStatus PLACED
      incr new_cells
    }
  }
  puts [format "Ties: %d loads of %d %s cells now on %d shared cells, at most %d loads within a %.0f um bin" \
    [llength $loads] $old_cells $master_name $new_cells $fanout $pitch]
  return $new_cells
}
