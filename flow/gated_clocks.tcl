# Gated clock branches rebuilt as clustered trees
#
# The tree builder gave each bank write gate's branch sixteen leaf buffers of
# five registers each, but spread every leaf over up to 800 x 400 um, along a
# whole channel and into the spine (run 024). Those leaves reached 379 ps of
# slew at the typical corner against 150, and the branch clocked its port
# registers 0.61 ns before the registers' mean. Here such a branch is built
# again: its registers are split by place into groups of eight within 60 um,
# each behind a buffer at its centre, and the buffers are grouped the same way
# level by level up to one buffer beside the gate.

proc gated_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# The registers' clock pins below a net, through the tree's buffers, and the
# buffers themselves
proc gated_subtree {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# The widest leaf net below a net: the largest half perimeter, in um, of the
# pins of a net that drives registers
proc gated_widest_leaf {net} {
  lassign [gated_subtree $net] sinks buffers
  set leaves {}
  foreach sink $sinks {
    dict set leaves [[$sink getNet] getName] [$sink getNet]
  }
  set widest 0.0
  dict for {name leaf} $leaves {
    set box [$leaf getTermBBox]
    set widest [expr {max($widest, [gated_um [expr {[$box dx] + [$box dy]}]])}]
  }
  return $widest
}

# Split items {object x y} (x and y in um) into groups of at most 'size', each
# within 'span' um in x and in y, halving along the longer side. Each cut falls
# on a multiple of 'size', so that all groups but the last are full.
proc gated_groups {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= $size && $dx <= $span && $dy <= $span} {
    return [list $items]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set items [lsort -real -index $index $items]
  set cut [expr {$count <= $size ? $count / 2 : $size * ((($count + $size - 1) / $size + 1) / 2)}]
  return [concat [gated_groups [lrange $items 0 [expr {$cut - 1}]] $size $span] \
    [gated_groups [lrange $items $cut end] $size $span]]
}

# Drive each group from a new buffer at its centre, and return the buffers as items
proc gated_drive_groups {groups master prefix} {
  set block [ord::get_db_block]
  set drivers {}
  set index 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 1] / [llength $group]}]
      set y [expr {$y + [lindex $item 2] / [llength $group]}]
    }
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${index}]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach item $group {
      set load [lindex $item 0]
      $load disconnect
      $load connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

# Build one gate's branch again. The leaves are sg13g2_buf_4 with eight
# registers within 60 um, as the tree builder's own leaves; the levels above
# are sg13g2_buf_8 over four times the span each, up to eight buffers, which
# one sg13g2_buf_16 beside the gate drives.
proc gated_rebuild {gate} {
  set block [ord::get_db_block]
  set root [[$gate findITerm GCLK] getNet]
  lassign [gated_subtree $root] sinks buffers
  # Take the old buffers and their nets out through the timer's network
  # commands, which keep the timing graph in step. Destroyed in the database
  # directly, they left the graph a pin that crashed repair_design.
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    set name [$buffer getName]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        $sink disconnect
      }
    }
    set cell [get_cells $name]
    if {[llength $cell] != 1} {
      error "the timer finds [llength $cell] cells named $name"
    }
    delete_instance $cell
    if {$net ne $root} {
      set net_name [$net getName]
      set found [get_nets $net_name]
      if {[llength $found] != 1} {
        error "the timer finds [llength $found] nets named $net_name"
      }
      delete_net $found
    }
  }
  set prefix gated_[string map {. _ \\ {} \[ _ \] _} [$gate getName]]
  set items {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend items [list $sink [gated_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [gated_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set items [gated_drive_groups [gated_groups $items 8 60.0] sg13g2_buf_4 ${prefix}_leaf]
  set levels 1
  set span 240.0
  while {[llength $items] > 8} {
    set items [gated_drive_groups [gated_groups $items 8 $span] sg13g2_buf_8 ${prefix}_level$levels]
    set span [expr {$span * 4}]
    incr levels
  }

  # One buffer beside the gate drives the top level
  set top [gated_drive_groups [list $items] sg13g2_buf_16 ${prefix}_root]
  set top [[lindex $top 0 0] getInst]
  [$top findITerm A] connect $root
  $top setLocation {*}[$gate getLocation]
  incr levels
  return [list [llength $sinks] [llength $buffers] $levels]
}

# Rebuild every gate's branch whose widest leaf net spans over 'limit' um
proc rebuild_wide_gated_branches {limit report} {
  set file [open $report w]
  set rebuilt 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
    set widest [gated_widest_leaf [[$gate findITerm GCLK] getNet]]
    if {$widest <= $limit} continue
    lassign [gated_rebuild $gate] sinks buffers levels
    set line [format "%s: widest leaf %.0f um; %d registers, %d buffers replaced by %d levels" \
      [$gate getName] $widest $sinks $buffers $levels]
    puts $file $line
    puts "Clock: $line"
    incr rebuilt
  }
  close $file
  return $rebuilt
}
